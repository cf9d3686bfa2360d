Release 1.2: make signoff from a fresh clone
============================================

``make signoff SIGNOFF_WHOLE_JOBS=8 SIGNOFF_RUN_FLAGS=--record`` ran once in a
fresh clone of commit a9a7096, with an empty build folder, the fixed layout
thread count of four and ``PYTHON=/opt/eda/bin/python3``. It rebuilt the
engine and the top of release 1.2 from the RTL to GDS, ran the sign-off
command on both, then the project's own checks, the power of each traffic and
the directed mode-change test on the RTL and on the routed netlists. It took
102 minutes on 15 cores, which a second build of the same commit and the
bad-input runs (below) shared for part of the time::

    PASS signoff-engine (1014 s)
    PASS signoff-top (2714 s)
    PASS scan-shift (3 s)
    PASS four-state (81 s)
    PASS targets (20 s)
    PASS flat-timing (22 s)
    PASS views-sdc (751 s)
    PASS power (1140 s)
    PASS mode-change (144 s)
    PASS mode-change-netlist (243 s)
    10 passed, 0 failed

Both levels signed off::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report (``build/signoff/mica_bb/report.json``), the goal, drop
and mutant items::

    goals    power_mw      124.19 (at most 149.92)
    goals    die_area_um2  83028 (at most 83028)
    ir       drop/VDD      0.91143 % (at most 1.4), 6.38 mV at clkbuf_5_8__f__10865_ (202.176, 114.75)
    ir       drop/VSS      0.81057 % (at most 1.4), 5.67 mV at clkbuf_5_8__f__10865_ (202.176, 114.48)
    mutants  all           90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants  control       80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    drc      deck          ran 258 rules

The layout of the top after routing is in ``runs/img/mica_bb_1_2_final.png``;
the engine's layout is that of ``runs/img/corr_engine_final.png``, whose DEF
this run rebuilt with the same checksum.

.. image:: img/mica_bb_1_2_final.png

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``); the file is committed with this record.
``levels`` found the engine's report of this run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top of 1.2
     - Top of 1.1 (run 015)
   * - setup, SS, 5% OCV: wide, narrow, shift
     - +33.2, +489.3, +4,300.6 ps
     - +30.0, +63.0, +196.3 ps
     - +40.7 ps (wide)
   * - hold, FF, every mode
     - +11.5 ps (shift), +12.8 ps (wide, narrow)
     - +16.8 ps
     - +16.9 ps
   * - static drop, VDD and VSS, on sustained wide traffic
     - 0.14%, 0.15% (limit 0.6%)
     - 0.91%, 0.81% (limit 1.4%)
     - 0.89%, 0.94% (workload)
   * - lines and branches covered
     - 98.1%, 97.4%
     - 98.9%, 98.2%
     - 98.9%, 98.2%
   * - mutants caught
     - 30 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 15 of 20
   * - placed cells, cell area
     - 13,891, 2,098.2 um2
     - 71,943, 9,703.1 um2
     - 67,953, 9,329.0 um2
   * - wire length
     - 57,311 um
     - 880,794 um
     - 813,440 um (release 1.0)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The engine's netlist, DEF, GDS and views have the checksums of releases 1.0
and 1.1 (final DEF ``37e8f186``), so its figures are those of run 017 on the
same workload, with power now on sustained wide traffic (6.321 mW; 0.937 mW
on the workload before).

The top's worst setup path in wide mode runs from engine 3's ``store_data``
output through 15 repair buffers and two hold buffers across the die to
``u_context.ram_write_data[74]`` (+30.0 ps); the engine's output arc gives
255.5 ps of it. The next are inside the top: ``u_adc_fifo.read_pointer[0]``
to ``u_adc_fifo.word_data[18]`` (+33.9 ps) and the clock-bias filter's
residual (+36.3 ps). Run 018 gave +69.6 ps for the development build: that figure was the first
path of the report, the path-delay group from ``u_rate_monitor.gap_tens[0]``
to ``u_mode.advance_samples[0]``, and not the worst. ``signoff run
signoff/mica_bb.toml --only slack,corners,electrical,parasitics,clocks``,
the command of run 018, ran again on this run's build with its own
``--out`` and read +30.0 ps as well, and was stopped once ``slack`` had
passed. Run 018's record carries the correction.

``rtl`` found the netlist equal to the RTL, with 28 of 29,307 compare points
resting on 20,000 random cycles (the multiplier's and the digit products'
partial products, as in earlier releases). The top's mutant survivors are 7,
27 and 30 (all) and 93, 98, 105 and 108 (control), which the verification plan
lists; none is in the SRAM clock gates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 4 engine chains (594, 594, 594 and 592 flops) and 36 top chains
       (2,227, 2,227, 2,227 and 2,224 in the top) shift with the listed
       lengths and inversions
   * - ``make four-state``
     - three runs of the routed netlists, one for each reset released first;
       no unknown control output, 39 of 39 ring commands answered as
       expected, one PPS pulse in each mode of each run
   * - ``make targets``
     - engine skew 6.7 ps, block skew 99.2 ps (limit 100), insertion
       548.9 ps from ``pll_hi`` and 538.0 ps from ``pll_lo``, PPS clock to pin
       10.9 ps apart at SS and 4.9 ps at FF, SLVT 4.8% engine, 15.6% top, 9.0%
       block, utilization 62.3% of the engine's rows and 55.8% of the top's
       core flat, channels 11.07 um, keep-out clean
   * - ``make flat-timing``
     - every mode at SS and FF passes; worst setup +26.3 ps (wide, SS), worst
       hold +7.4 ps (shift, FF) and +13.2 ps (wide and narrow, FF), with 503
       drivers not annotated
   * - ``make views-sdc``
     - all 18 files (both levels, three modes, three corners) time as the
       project's constraints do, within 0.0000 ps (tolerance 0.01 ps)
   * - ``make power``
     - the figures below, every window confirmed against its netlist run
   * - ``make mode-change``
     - RTL: ``time_out`` within 1.164 ns of the reference across a switch to
       narrow mode and 0.233 ns across a switch to wide mode (limit 3 ns), four
       switches, 0 errors
   * - ``make mode-change-netlist``
     - the routed netlists of both levels (MD5 ``fcfbb00c`` engine, ``143a95c3``
       top), without cell delays: the same figures as the RTL, 1.164 ns and
       0.233 ns, 0 errors

The block skew rose from 61.7 ps in release 1.1 to 99.2 ps, 0.8 ps inside
the limit. The latest register at the slow corner is
``g_sum[4].u_sum_ram.read_data[13]`` at 549 ps, against 449 ps for the
earliest, ``u_loop.held_sum[40]``. The insertion rose by 47 ps and the PPS
clock-to-pin difference from 1.4 to 10.9 ps at SS; both stay inside their
limits. A timing session of the project's own (``checks/read_timing.tcl``
with a clock-expanded path report, slow corner, narrow mode) shows where the
late branch loses its time: the tree builder's second-level buffer
``clkbuf_2_0_0__10865_`` is a ``BUFx8`` and takes 96.0 ps, wire from the root
buffer included, where ``clkbuf_2_2_0__10865_``, a ``BUFx12f`` of a
neighbouring branch, takes 68.7 ps; the levels below take 30 to 44 ps on both.
That buffer also feeds the feed buffer of one SRAM gate
(``core_memory_clock28755``). The tree stage's log shows where the SRAM
gates' feeds went: to reach the lead of 5 ps before the mean register through
the gate and its buffer, 13 of the 17 climbed to the register tree's root
buffer ``clkbuf_0__10865_``, and three to second-level buffers. Each feed's
wire runs halfway to its SRAM, so the root's net, built by the tree builder
before the feeds were hung on it, carries 73 fF over 17 loads with 70 ps of
slew at the slow corner, and the second-level buffers, of two sizes and at
different distances from it, answer that slew differently. A dedicated
branch for the SRAM gates above the root buffer would leave the register
tree as the tree builder balanced it; it was not tried in this release.

Power
-----

The sign-off run measured sustained wide traffic, and ``make power`` all
three traffics on the engine and then on the top, each top counting eight
engines at the engine's own figure on that traffic. At TT, in mW, over the
window of each traffic of the specification:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, wide
     - Top, narrow
     - Top, idle
     - Engine, wide, narrow, idle
   * - ``power_mw``
     - 124.187
     - 74.488
     - 71.058
     - 6.321, 2.154, 0.685
   * - ``clock_power_mw``
     - 6.031
     - 2.194
     - 5.998
     - 1.252
   * - ``sequential_power_mw``
     - 10.927
     - 3.852
     - 10.902
     - 3.542
   * - ``combinational_power_mw``
     - 4.154
     - 1.580
     - 0.490
     - 1.527
   * - ``macro_power_mw``
     - 103.075
     - 66.862
     - 53.668
     - 0
   * - ``leakage_power_mw``
     - 2.422
     - 2.417
     - 2.472
     - 0.009
   * - ``internal_power_mw``
     - 18.759
     - 6.565
     - 13.234
     - 4.302
   * - ``switching_power_mw``
     - 6.437
     - 2.275
     - 3.875
     - 2.010
   * - logic power (top less 46 mW)
     - 78.187
     - 28.488
     - 25.058
     -
   * - release 1.1, top and logic (run 016)
     - 175.902, 129.902
     - 91.730, 45.730
     - 127.205, 81.205
     -
   * - logic power against release 1.1
     - 60.2% (goal at most 80%)
     - 62.3% (goal at most 80%)
     - 30.9%
     -

The goals check passed on both goals: ``power_mw`` 124.19 at most 149.92
(wide, in the sign-off run) and 74.488 at most 82.58 (narrow, in ``make
power``). The roll-up by unit (``build/power/mica_bb_*.units.txt``), the
largest parts in wide mode:

.. code-block:: text

    unit                                  cells  total mW  share
    corr_engine                               8    50.569  40.7%
    SRAM fakeram_256x64                       7    16.081  12.9%
    SRAM fakeram7_256x256                     3    15.436  12.4%
    SRAM fakeram7_256x32                      4    11.349   9.1%
    clock tree of the tree builder          406     5.407   4.4%
    SRAM fakeram7_2048x39                     1     5.129   4.1%
    SRAM fakeram7_128x64                      2     4.511   3.6%
    repair buffers                        25683     3.404   2.7%
    u_scheduler                            1430     2.344   1.9%

Each SRAM row holds its fixed power (46 mW in all); their own Liberty power
is 9.3 mW in wide mode, 2.7 mW in narrow mode and 2.2 mW of leakage idle,
where 1.1 drew 56.2 mW in wide mode. Idle, the engines draw 5.5 mW, the
clock trees 5.9 mW and the top's registers most of the rest, since the
core clock runs ungated outside the SRAMs.

Hand-off views and a second build
---------------------------------

A second build of commit a9a7096 in the development folder (``make views``,
at the same fixed thread count, alongside this run) gave the same netlists,
DEFs and GDS of both levels by checksum (top final DEF ``c0645226``, netlist
``143a95c3``, GDS ``d204def4``; engine final DEF ``37e8f186``), and the same
Liberty views, LEF, SPEF and chain lists. Three of the top's nine constraint
files, ``mica_bb_narrow_slow.sdc``, ``mica_bb_shift_typical.sdc`` and
``mica_bb_wide_slow.sdc``, differ in the order of the SRAMs'
``set_timing_derate -cell_delay`` lines alone: sorted, each pair is equal.
``write_sdc`` lists the library cells of one derate in no fixed order; the
integration notes say so.

Test cases against release 1.1
------------------------------

``model/gen_cases.py --release 1.1`` and the committed cases of release 1.2
differ in 16 of the cases' ``script.txt`` files and nowhere else: 22 lines,
each an ``ID`` check, 17 ``poll 0000`` and 5 ``read 0000`` lines with
``4d49434142420101`` against ``4d49434142420102``. The first of them::

    diff -r cases_1.1/code_wrap_narrow/script.txt tests/cases/code_wrap_narrow/script.txt
    4c4
    < poll 0000 4d49434142420101 ffffffffffffffff 100
    ---
    > poll 0000 4d49434142420102 ffffffffffffffff 100

Bad inputs
----------

In the development folder's build of the same commit, each own check's bad
input failed as it must: ``make scan-shift-bad``, ``targets-bad``,
``power-windows-bad``, ``mode-change-bad``, ``four-state-bad`` and
``views-sdc-bad``. After the run, ``make power-units-bad`` in the release build rejected all
three bad copies of the wide top run (a line cut short, one SRAM's power
doubled, the instance table missing).

Not checked
-----------

The top's Liberty and LEF views have no reader in this repository beyond
``make views-sdc``. The SRAMs have only typical views, so timing into and out
of them at SS and FF and the power figures are estimates. The four-state,
scan shift and mode-change runs have the gaps that the verification plan
lists.
