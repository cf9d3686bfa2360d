Release 1.3: make signoff ECO=pps_once from a fresh clone
==========================================================

``make signoff ECO=pps_once SIGNOFF_WHOLE_JOBS=8 SIGNOFF_RUN_FLAGS=--record``
ran once in a fresh clone of commit ad62279, with an empty build folder, the
fixed layout thread count of four and ``PYTHON=/opt/eda/bin/python3``. It
rebuilt the engine and release 1.2's top from the RTL, checked that top
against run 019's checksums, made the ECO on it, ran the sign-off command on
the engine and on the ECO's top, then the project's own checks on the ECO's
top, the power of each traffic, the ECO's tests and unit testbenches in its
tree, the reproduction of the PPS fault on release 1.2's RTL and the
directed mode-change test on the ECO's RTL and routed netlists. It took
109 minutes on 15 cores, with the CI run of the same commit beside it for
its first half hour::

    PASS signoff-engine (975 s)
    PASS eco-start (505 s)
    PASS signoff-eco (2594 s)
    PASS scan-shift (3 s)
    PASS four-state (89 s)
    PASS targets (30 s)
    PASS flat-timing (29 s)
    PASS views-sdc (697 s)
    PASS power (1062 s)
    PASS eco-bench (45 s)
    PASS eco-unit (5 s)
    PASS eco-reproduce (15 s)
    PASS eco-mode-change (111 s)
    PASS eco-mode-change-netlist (370 s)
    14 passed, 0 failed

``eco-start`` found release 1.2's DEF, netlist, GDS and SPEF equal to run
019's::

    cd build/mica_bb && md5sum -c /work/release13b/eco/pps_once.start.md5
    final.def: OK
    final.v: OK
    final.gds: OK
    final.spef: OK

Both levels signed off::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

From the top's report (``build/signoff/mica_bb_eco/report.json``)::

    goals    power_mw         124.23 (at most 149.92)
    goals    cells_added      570 (at most 1066)
    goals    cells_removed    47 (at most 314)
    goals    cells_moved      0 (at most 0)
    goals    cells_resized    0 (at most 0)
    goals    nets_rerouted    1223 (at most 2510)
    frozen   clock_tree       0 changes (besides the listed exceptions)
    equiv    82 of 82 outputs proved equal to the synthesised netlist
    rtl      82 of 82 outputs proved equal to the RTL
    ir       drop/VDD         0.911 % (at most 1.4), 6.38 mV at clkbuf_5_8__f__10865_ (202.176, 114.75)
    ir       drop/VSS         0.81029 % (at most 1.4), 5.67 mV at clkbuf_5_8__f__10865_ (202.176, 114.48)
    mutants  all              90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants  control          80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    drc      deck             ran 258 rules; 103657 markers in rule classes that stock blocks break too, not judged

.. image:: img/mica_bb_1_3_final.png

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``); the file is committed with this record.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (this run)
     - Release 1.2 (run 019)
   * - setup, every mode, SS, sign-off
     - +30.0 ps (wide), +63.0 ps (narrow), +191.6 ps (shift)
     - +30.0 ps
   * - hold, every mode, FF, sign-off
     - +16.8 ps
     - +16.8 ps
   * - flat timing, setup at SS and hold at FF
     - +24.5 ps (wide, top, ``u_timescale.lead_correction[21]``), +7.5 ps
       (shift, an engine copy); 505 drivers without parasitics
     - +26.3 ps, +7.4 ps; 503
   * - ``core_clk`` skew across the block, SS and FF
     - 72.0 ps (engine 1's ``u_code_nco.fraction[0]`` at 477.0 ps to
       ``g_sum[4].u_sum_ram.read_data[13]`` at 549.0 ps, wide), 66.3 ps
     - 99.2 ps (``u_loop.held_sum[40]`` at 449.7 ps), 76.2 ps
   * - ``core_clk`` skew in an engine
     - 6.7 ps
     - 6.7 ps
   * - insertion from pll_hi and pll_lo, SS
     - 549.0 ps, 538.1 ps
     - 548.9 ps, 538.0 ps
   * - PPS clock to pin across modes, SS and FF
     - 10.9 ps, 4.9 ps
     - 10.9 ps, 4.9 ps
   * - SLVT share, engine, top, block
     - 4.8%, 15.8%, 9.2%
     - 4.8%, 15.6%, 9.0%
   * - utilization, engine and top, routed
     - 62.3%, 55.9%
     - 62.3%, 55.8%
   * - static drop, top, VDD and VSS
     - 0.91%, 0.81%
     - 0.91%, 0.81%
   * - coverage, top, lines and branches
     - 98.9%, 98.2%
     - 98.9%, 98.2%
   * - mutants, top
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - DRC markers in stock-block rule classes, top
     - 103,657
     - 102,977
   * - power at TT, wide, narrow and idle, top
     - 124.23, 74.51, 71.09 mW
     - 124.19, 74.49, 71.06 mW
   * - power at TT, wide, narrow and idle, each engine
     - 6.32, 2.15, 0.69 mW
     - 6.32, 2.15, 0.69 mW
   * - ``time_out`` across a mode change, RTL and routed netlists
     - 1.164 ns to narrow, 0.233 ns to wide, 0 errors, 128 of 128 channels
       locked
     - the same

The ECO
-------

The ECO copied 352 gates and three new registers into release 1.2's routed
top (cones of the eight changed registers, ending at 181 outputs of registers,
macros and cells of the RTL) and removed 47 cells of the old cones, which
held 314. Its repairs added 214 buffers, 0.6 a cone cell against 1.8 in
release 1.1's ECO, and the clock step one delay buffer: 570 cells in all.
No cell of release 1.2 moved or changed size, and 1,223 nets were rerouted.
The route stage's last repair on extracted wires found +21.8 ps before it
and changed nothing that mattered. ``make ECO=pps_once eco-buffers`` lists
each buffer with the worst setup and hold path through it
(``build/mica_bb_eco/buffers.txt``), and the list of this run is committed as
``runs/023_eco_buffers.txt``. Of the 214, 194 are slew buffers and 10 length
buffers of the first repair, on the long wires from the cones' gates to the
registers they read across the top, and 10 are the setup repair's
(``rebuffer*``), each on a path into a changed register, for example::

    rebuffer48676 | BUFx3_ASAP7_75t_SL | max 205.1 ps u_timescale.lead_correction[21]$_SDFF_PP0_/QN -> u_timescale.pps_remaining[2]$_SDFFE_PP0P_/D | min 67.3 ps ...
    rebuffer48677 | BUFx2_ASAP7_75t_R | max 65.7 ps u_code.read_memory[5]$_DFF_P_/QN -> u_registers.response_data[0]$_DFFE_PP_/D | min 59.2 ps ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's ECO (run 014)
     - This ECO
   * - cone cells
     - 303
     - 355
   * - cells added, of which repair buffers
     - 848, 545
     - 570, 214
   * - cells removed, moved, resized
     - 225, 0, 0
     - 47, 0, 0
   * - nets rerouted
     - 2,081
     - 1,223
   * - router markers
     - 0
     - 0

.. image:: img/mica_bb_eco_1_3.png
   :width: 600

.. image:: img/mica_bb_eco_1_3_clock.png
   :width: 300

The second picture shows 20 um around the loop processor's new clock delay
buffer, with only the ECO's cells and wires drawn.

Function of release 1.3
-----------------------

``eco-bench`` passed the model's tests, the case check and all 17 cases of
release 1.3 on its RTL, ``eco-unit`` nine unit testbenches with
``glitch_free_mux_tb`` failing as its listed miss, and ``eco-reproduce`` the
reproduction of run 020: on release 1.2's RTL the timescale's unit bench
failed with stretched pulses and ``pps_switch`` failed first on a PPS error.
The mode-change test ran on the ECO's RTL and on the routed netlists of the
engine (MD5 ``fcfbb00c``) and the ECO's top (``35cc33ec``), four switches
each, with the figures of release 1.2. The sign-off command's gate-level
runs of the ECO's netlist passed every case of its bench, ``pps_switch``
among them, and its ``rtl`` and ``equiv`` checks proved the netlist equal to
release 1.3's RTL and its synthesis (82 of 82 outputs each).

What failed or went unchecked
-----------------------------

- The first release run at 56ea5a2 (run 022) failed flat timing by 0.24 ps
  and was stopped; this run's commit keeps both pulse decisions through
  synthesis.
- The sign-off command signs the ECO's top with the ECO's own bench of
  twelve runs, which takes ``pps_switch`` in place of ``code_wrap_narrow``;
  ``code_wrap_narrow`` ran in ``eco-bench`` on the ECO's RTL.
- ``glitch_free_mux_tb`` failed in ``eco-unit`` as a listed miss; it is stale
  since release 1.0 and was not fixed.
- The tree script of this checkout still builds release 1.2's clock tree;
  only the ECO's layout has the loop processor's delay buffer.
- No production SRAM views exist, so power, drop and SRAM timing are
  estimates, as in every release.
