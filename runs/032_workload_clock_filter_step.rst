The clock filter's steps in ``workload``
========================================

The case
--------

Before run 032 no case showed at the ports that the clock filter's step
reaches the timescale. ``workload``, the only case that closes the clock
filter, wrote a bias measurement of 0x12345, whose steps of about -4.3 us
and less move ``TIME_NOW`` by less than a case can place, and read only
``CLOCK_STATE``, which the filter's state gives whether or not a step leaves
it. With the reset condition of the ``clock_step_valid`` register in
``clock_bias_filter.sv`` inverted (``if (!(!reset_n))``), no step leaves the
filter while the core is out of reset, and every case passed.

Commit 792cfef changes ``workload`` (generator and case):

* the bias measurement is 0x80012345, about -0.5 s. With the case's ``GB``
  of 0x4000 and ``GD`` of 0x0800 the first epoch end gives a bias of about
  -0.125 s and a drift of about -15.6 ms, so the filter steps the timescale
  by about +0.125 s there and +15.6 ms at the second epoch end
  (``CLOCK_STATE`` now reads 0xfc00091afc00091a after the epochs, and the
  model gives it);
* a ``TIME_SET`` to 42 s and 0xF0000000 (0.9375 s) is written before
  capture starts;
* after the two epochs, a read of ``TIME_NOW`` must give 43 in its seconds
  field. Without either step it gives 42, since the case simulates 741.7 us
  (740.2 us before, both with seed 1).

The first step crosses a second with the PPS enable clear, so the
testbench's PPS check requires no pulse there.

In ``make bench`` the case passed on the RTL with seeds 1, 2 and 3. On a
copy of the RTL with the inverted reset condition, outside the repository
and built with ``BENCH_RTL`` pointing at it, it failed with seed 1::

    ERROR at 358335.000 ns, script line 479: read 0010 at hop 0 gave 0000002af010a14b, expected 0000002b00000000 under mask ffffffff00000000 (differs in 0000000100000000)

``make cases`` passed.

Function checks in a development build
--------------------------------------

At 792cfef, in a development build with ``make views`` running beside them,
``make signoff-function-top SIGNOFF_TOP_JOBS=8`` and ``make
signoff-function-engine SIGNOFF_ENGINE_JOBS=4`` each passed their five
checks. The top's draws caught 26 of 30 and 15 of 20 (survivors 7, 13, 21
and 26; 92, 95, 100, 107 and 109), the engine's 30 of 30 and 15 of 20
(survivors 90, 96, 104, 106 and 107); coverage was 98.63% and 97.70% at the
top and 98.20% and 97.59% in the engine. The bench check took 28.8 s of RTL
simulation at the top against the 40 s allowed.

Layout and sign-off
-------------------

A fresh clone of 792cfef with an empty build folder ran ``make views`` (19
minutes) and was brought to c2c47db, which changes only the verification
plan. The steps of ``make signoff`` then ran in two lanes
(``checks/ci_lanes.sh``, 27 minutes), and the engine's and the top's
sign-offs after them in a lane of their own (56 minutes)::

    PASS scan-shift (3 s)
    PASS four-state (94 s)
    FAIL targets (24 s)
    PASS flat-timing (30 s)
    PASS views-read (107 s)
    PASS mode-change (153 s)
    PASS views-sdc (529 s)
    PASS mode-change-netlist (265 s)
    PASS power (1096 s)
    PASS signoff-engine (943 s)
    PASS signoff-top (2424 s)

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The RTL, constraints and layout scripts are those of run 031, and so is the
layout: ``runs/signoff.csv``, written again by both sign-offs
(``--record``), is unchanged; timing, drop, power (113.33, 70.88 and
60.24 mW), ``make targets``, flat timing (+28.09 ps setup, +2.99 ps hold)
and the mode-change figures (1.164 ns and 0.233 ns, 128 of 128) equal run
031's; the pictures of both levels drawn from this run's DEFs (``make
build/mica_bb/final.png build/corr_engine/final.png top-clock-images``,
reduced as committed) differ from ``img/mica_bb_031_final.png``,
``img/mica_bb_031_clock_gates.png``, ``img/mica_bb_031_clock_tree.png`` and
``img/corr_engine_031_final.png`` in no pixel (ImageMagick ``compare
-metric AE``: 0), so those pictures stand for this layout.

.. image:: img/mica_bb_031_final.png

.. image:: img/corr_engine_031_final.png

From the top's report::

    slack    setup/wide/SS     0.03431 ns (at least 0), u_engine2/store_data[22] to u_context.ram_write_data[86]$_DFF_P_/D
    slack    setup/narrow/SS   0.07371 ns (at least 0), u_rate_monitor.gap_count_tens[2]$_SDFFE_PP0P_/QN to u_rate_monitor.gap_tens[26]$_SDFFE_PP0P_/D
    slack    hold/wide/FF      0.016132 ns (at least 0), u_sums.ram_enable[0]$_SDFF_PP0_/QN to g_sum[0].u_sum_ram.u_macro/ce_in
    goals    power_mw          113.33 (at most 121.88)
    ir       drop/VDD          0.837 % (at most 1.4)
    ir       drop/VSS          0.92771 % (at most 1.4)
    coverage lines             98.631 % (at least 90), 2305 of 2337 covered
    coverage branches          97.699 % (at least 90), 1104 of 1130 covered
    mutants  all               86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    mutants  control           75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

From the engine's report::

    slack    setup/wide/SS     0.040662 ns (at least 0), u_code_nco.fraction[1]$_DFFE_PP_/QN to u_code_nco.fraction[22]$_DFFE_PP_/D
    slack    hold/wide/FF      0.012627 ns (at least 0), load_addr[4] to u_pins.load_addr_q[4]$_DFF_P_/D
    ir       drop/VDD          0.13571 % (at most 0.6)
    coverage lines             98.201 % (at least 90), 382 of 389 covered
    coverage branches          97.59 % (at least 90), 162 of 166 covered
    mutants  all               100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    mutants  control           75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

From ``make targets``::

    block_skew          83.8 ps   100 ps          PASS    worst at slow, narrow mode
    block_skew_goal     83.8 ps   80 ps           FAIL    the tree's own goal, inside the limit; worst at slow, narrow mode
    insertion_pll_hi    602.6 ps  700 ps          PASS    worst at slow, wide mode
    insertion_pll_lo    608.7 ps  700 ps          PASS    worst at slow, narrow mode

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 031
   * - top mutants, all and control
     - 26 of 30 (2 proved equivalent), 15 of 20 (1)
     - 26 of 30 (2), 14 of 20 (none)
   * - every other figure
     - as run 031
     - see run 031

The top's control draw holds the same 20 mutants as in run 031, since the
survivors and counts of the others are the same. Mutant 96 (``'state ==
COMPUTE'`` stuck at 1 in the loop processor's ``first_select``) was proved
equivalent in this run, as in run 030, and its proof did not end within the
command's time in run 031. The new check changes no count of the draws or
of coverage: the draws hold no mutant of ``clock_step_valid``, and its lines
were already reached.

What failed
-----------

The top's control draw caught 15 of 20, over the specification's 70% and
under the project's bar of 16 (survivors 92, 95, 100, 107 and 109). The
engine's control draw caught 15 of 20 (survivors 90, 96, 104, 106 and 107),
also under the bar. The top's coverage, 98.63% of lines and 97.70% of
branches, is under the project's bar of 98.94% and 98.24%. The block skew of
83.8 ps at SS still misses the project's goal of 80 ps (run 030 gives the
cause). ``signoff/pending`` lists each.

CI from a clean clone of commit 7bfc22e (``.ci/run`` with an empty
``HOME``) passed 13 steps in 458 s; its function checks caught 26 of 30 and
15 of 20 mutants at the top and 30 of 30 and 15 of 20 in the engine.
