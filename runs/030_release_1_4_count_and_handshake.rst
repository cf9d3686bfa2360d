Release 1.4 with the mends of the count after a converter reset and of the handshake's held answer
====================================================================================================

Tests on the RTL before and after the mends
-------------------------------------------

The mends are commits 445063f (ring handshake) and c5ae2e1 (capture, rate
monitor, mode controller, converter FIFO). Each new test was run on the RTL of
commit 65c65f1, the layout of run 029 (a copy of its ``rtl/`` through
``RTL_ROOT``; the two benches that connect the new ports ``start_toggle`` and
``write_clear`` ran there from a copy with those two connections removed),
and on the mended RTL, seed 1:

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL of 65c65f1
     - Mended
   * - ``ring_handshake_tb``, the held answer watched from each rise of the
       acknowledge to the node's capture edge
     - 308 of 2,966 trials failed, first ``write 87, reset of 16 cycles at
       43: held answer rewritten 17106.6 ps after its acknowledge rose``
     - 2,966 passed, seeds 1 to 3
   * - ``mode_controller_tb``, converter resets that end 0.5 to 2.5 us
       before the converter clock switches
     - 44 errors: first tags 4.2 periods ahead to narrow mode and 4.0 behind
       to wide under capture (e.g. tag 129 for a sample 124.80 periods after
       the count-0 sample), 124 to 620 ahead to narrow and 40 to 207 behind
       to wide with capture stopped (tag 3,072 for 2,452.7 periods), later
       chunks of the resets during the wait for the epoch end off by 124 and
       205, and the hold released at once with the converter in reset
     - pass, seeds 1 to 3
   * - ``mode_controller_advance_tb``
     - 9 errors: hold dropped after a change with capture stopped, with and
       without the converter in reset; a change under capture left waiting
       for a gap after a converter reset, and a gap after it taken
     - pass

With the mends, ``make unit`` passed every unit testbench, ``make bench`` all
16 cases, ``make mode-change`` and ``make four-state-rtl`` (three runs).
The mutant of the sign-off draw in the new code (survivor 5 below), applied by
hand to the handshake's RTL, failed ``ring_handshake_tb`` in 106 of 2,966
trials.

Layout and sign-off
-------------------

Both levels were laid out in a development build at commit 36ce9b8 (engine
under a minute, top 14 minutes of the 15-minute ``make views``). A fresh clone
of 36ce9b8 with an empty build folder then ran ``make views`` (15.2 minutes)
and every step of ``make signoff`` in the three lanes of run 029
(``checks/ci_lanes.sh``, 55 minutes). Both levels' final DEFs equal the
development build's byte for byte::

    PASS scan-shift (2 s)
    PASS four-state (82 s)
    FAIL targets (29 s)
    PASS flat-timing (32 s)
    PASS views-read (89 s)
    PASS mode-change (140 s)
    PASS views-sdc (438 s)
    PASS mode-change-netlist (342 s)
    PASS signoff-engine (831 s)
    PASS power (948 s)
    FAIL signoff-top

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mica_bb (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

In the same build folder, after the lanes, the ``-bad`` target of each own
check ran in three lanes (159 s) and passed, each check failing on its bad
input as it must::

    PASS scan-shift-bad (9 s)
    PASS views-read-bad (29 s)
    PASS four-state-bad (60 s)
    PASS targets-bad (6 s)
    PASS views-sdc-bad (74 s)
    PASS mode-change-bad (120 s)
    PASS power-units-bad (9 s)
    PASS power-windows-bad (30 s)

The run was made before the row ``mica_bb:mutants:all`` stood in
``signoff/pending``; with it the top's verdict is open, not signed off. CI from a clean clone of commit 080dd23,
with that row, passed 13 steps in 500 s, the top's function check open on
the mutants.

From the top's report::

    slack    setup/wide/SS     0.03431 ns, u_engine2/store_data[22] to u_context.ram_write_data[86]$_DFF_P_/D
    slack    setup/narrow/SS   0.07371 ns, u_rate_monitor.gap_count_tens[2]$_SDFFE_PP0P_/QN to u_rate_monitor.gap_tens[26]$_SDFFE_PP0P_/D
    slack    hold/wide/FF      0.016132 ns, u_sums.ram_enable[0]$_SDFF_PP0_/QN to g_sum[0].u_sum_ram.u_macro/ce_in
    goals    power_mw          113.33 (at most 121.88)
    ir       drop/VDD          0.837 % (at most 1.4)
    ir       drop/VSS          0.92771 % (at most 1.4)
    coverage lines            98.545 % (at least 90), 2303 of 2337 covered
    coverage branches         97.611 % (at least 90), 1103 of 1130 covered
    mutants  all               83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mutants  control           75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    crossings                  22 of 22 items passed

From the engine's report::

    slack    setup/wide/SS     0.040662 ns, u_code_nco.fraction[1]$_DFFE_PP_/QN to u_code_nco.fraction[22]$_DFFE_PP_/D
    slack    hold/wide/FF      0.012627 ns, load_addr[4] to u_pins.load_addr_q[4]$_DFF_P_/D
    goals    die_area_um2      3652.7 (at most 3653)
    ir       drop/VDD          0.13571 % (at most 0.6)
    ir       drop/VSS          0.13843 % (at most 0.6)
    coverage lines             97.686 % (at least 90), 380 of 389 covered
    coverage branches          96.988 % (at least 90), 161 of 166 covered
    mutants  all               100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    mutants  control           70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

From ``make targets``::

    block_skew          83.8 ps   100 ps          PASS    worst at slow, narrow mode
    block_skew_goal     83.8 ps   80 ps           FAIL    the tree's own goal, inside the limit; worst at slow, narrow mode
    insertion_pll_hi    602.6 ps  700 ps          PASS    worst at slow, wide mode
    insertion_pll_lo    608.7 ps  700 ps          PASS    worst at slow, narrow mode
    pps_match_slow      6.1 ps    20 ps           PASS    narrow 759.3 ps, wide 753.2 ps

The layout of the top is ``img/mica_bb_031_final.png``, its clock gates with
their feeds ``img/mica_bb_031_clock_gates.png`` and its clock tree
``img/mica_bb_031_clock_tree.png``, drawn from the development build of the
same DEF; the engine's is ``img/corr_engine_031_final.png``.

.. image:: img/mica_bb_031_final.png

.. image:: img/corr_engine_031_final.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
     - Run 029
   * - setup, SS, worst mode
     - +40.7 ps
     - +34.3 ps (wide), +73.7 ps (narrow), +185.7 ps (shift)
     - +9.3 ps top, +38.6 ps engine
   * - hold, FF
     - +12.6 ps
     - +16.1 ps
     - +18.3 ps top, +12.0 ps engine
   * - flat timing, setup and hold
     -
     - +28.09 ps (wide, SS), +2.99 ps (shift, FF)
     - +3.28 ps, +14.46 ps
   * - block ``core_clk`` skew, SS and FF
     - 5.7 ps in the engine
     - 83.8 ps, 63.9 ps (goal 80 ps missed)
     - 47.1 ps, 29.6 ps
   * - insertion, ``pll_hi`` and ``pll_lo``
     -
     - 602.6 ps, 608.7 ps
     - 558.0 ps, 555.6 ps
   * - PPS clock to pin, SS and FF
     -
     - 6.1 ps, 1.9 ps
     - 2.4 ps, 1.5 ps
   * - SLVT share
     - 6.5%
     - 16.1% (block 10.3%)
     - engine 5.4%, top 15.0% (block 9.3%)
   * - utilization: engine at the floorplan and routed, top routed
     - 58.2%, 62.7%
     - 56.5%
     - 58.3%, 62.9%; 56.4%
   * - static drop, VDD and VSS
     - 0.14%, 0.14%
     - 0.84%, 0.93%
     - engine 0.16%, 0.16%; top 0.73%, 0.72%
   * - lines and branches covered
     - 97.7%, 97.0%
     - 98.5%, 97.6%
     - engine 97.7%, 96.9%; top 98.7%, 97.7%
   * - mutants caught
     - 30 of 30, 14 of 20
     - 25 of 30, 15 of 20
     - engine 30, 14; top 26, 15
   * - power at TT: wide, narrow, idle
     - 6.39, 2.18, 0.73 mW
     - 113.33, 70.88, 60.24 mW (goals 121.88, 73.65, 61.05)
     - engine 6.41, 2.18, 0.74; top 113.17, 70.78, 60.03 mW
   * - ``time_out`` across a mode change
     -
     - 1.164 ns to narrow, 0.233 ns to wide, 128 of 128 locked, RTL and
       routed netlists
     - the same

What failed
-----------

The top's draw caught 25 of 30 mutants of all modules, under the
specification's 85%. The draw follows the netlist. Survivor 5, new, inverts
the set condition of the handshake's ``answer_out`` in engine 1; it changes
only the answer to a request seen after a core reset, which the locked
testbench never makes, and ``ring_handshake_tb`` catches it. Survivors 7, 13
and 21 survived in run 029 too, and 26 is of the kind of run 029's 31. No case
was written for them in this run; ``signoff/pending`` names each.

The block skew of 83.8 ps at SS misses the project's goal of 80 ps within the
limit of 100 ps. Twelve free registers near the SRAMs' pins and the
converter FIFO (``u_chunk_ram0`` to ``2`` and ``u_code_ram0``'s
``access_done``, ``u_code.ram_enable[0]`` and ``ram_write[0]``, the FIFO's
read pointer, Gray count and ``word_valid``) hang from four leaves below one
tree-builder buffer, ``clkbuf_4_2__f__10909_`` at (86.6, 79.4) um, which
stands between leaves 50 to 75 um apart and comes 59 ps after its driver; they
arrive at 598 to 603 ps, the rest of the free tree at 544 to 579 ps. A
route-stage step that fed every leaf more than 20 ps after the mean register
from one level up was tried in the development build: it moved 13 leaves onto
``clkbuf_3_1_0__10909_``, whose added load made the skew 87.2 ps, and it was
not kept.

The top's setup rose to +34.3 ps from +9.3 ps; the timescale's path of run 029
now has more slack after the new layout. Flat hold is +2.99 ps in shift at FF
inside an engine copy, against +11.98 ps for the engine alone.
