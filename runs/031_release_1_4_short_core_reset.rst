Release 1.4 with the short core reset in ``ring_registers``
===========================================================

The case
--------

The locked testbench's command ``reset_pulse`` (commit e71d0f7) asserts a
reset for a time in picoseconds from a falling edge of ``ring_clk``, so a
core reset can be shorter than a ring cycle. Commit d70b85c adds to
``ring_registers``, after the writes to the engine nodes, a read of
``PASS_COUNT`` at engine 1, then ``reset_pulse core 11 10000 13500`` and a
read of ``ENGINE_INFO`` at engine 1 that must answer status 1: the 13.5 ns
core reset (16.6 wide-mode core cycles) falls while that read is on its way
from engine 1's ring side, which misses it, to the core, which sees the
request within 32 core cycles of the release.

In ``make bench`` (seed 1) the case passed on the RTL of d70b85c, and with
seeds 2 to 5. With the set condition of the handshake's ``answer_out``
inverted by hand in ``ring_handshake.sv`` (mutant 5 of the top's draw) it
failed::

    ERROR at 181675.000 ns, script line 281: read 0000 at hop 2 answered status 0, expected 1

``reset_core`` and ``reset_traffic`` passed with that change. ``make cases``
and ``make model-test`` passed. The top's function checks alone
(``signoff run signoff/mica_bb.toml --only lock,design,bench,coverage,mutants
-j 8`` at d70b85c, in a development build, beside a ``make views``) caught
26 of 30 mutants of all modules (2 proved equivalent), mutant 5 by
``ring_registers``, and 14 of 20 of control logic, after which commit
b263a9c removed the top's mutant row from ``signoff/pending``.

Layout and sign-off
-------------------

A fresh clone of d70b85c with an empty build folder ran ``make views`` (35
minutes, beside the function checks above for its first 11) and was brought
to b263a9c, which changes only ``signoff/pending``. The steps of ``make
signoff`` then ran in two lanes (``checks/ci_lanes.sh``, 52 minutes), and
the engine's and the top's sign-offs after them in a lane of their own (113
minutes), so that the mutant proofs ran without the other steps beside them.
The machine ran the same steps about twice as slowly as in run 030::

    PASS scan-shift (7 s)
    PASS four-state (199 s)
    FAIL targets (49 s)
    PASS flat-timing (56 s)
    PASS views-read (230 s)
    PASS mode-change (320 s)
    PASS views-sdc (968 s)
    PASS mode-change-netlist (655 s)
    PASS power (2160 s)
    PASS signoff-engine (1768 s)
    PASS signoff-top (5001 s)

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv``, written again by both sign-offs (``--record``), is
unchanged. Timing, drop, power, ``make targets``, flat timing and the
mode-change figures equal run 030's; the pictures of both levels drawn from
this run's DEFs (``make build/mica_bb/final.png build/corr_engine/final.png
top-clock-images``, reduced as committed) differ from run 030's
``img/mica_bb_031_final.png``, ``img/mica_bb_031_clock_gates.png``,
``img/mica_bb_031_clock_tree.png`` and ``img/corr_engine_031_final.png`` in
no pixel (ImageMagick ``compare -metric AE``: 0), so those pictures stand
for this layout.

.. image:: img/mica_bb_031_final.png

.. image:: img/corr_engine_031_final.png

From the top's report::

    slack    setup/wide/SS     0.03431 ns, u_engine2/store_data[22] to u_context.ram_write_data[86]$_DFF_P_/D
    slack    setup/narrow/SS   0.07371 ns, u_rate_monitor.gap_count_tens[2]$_SDFFE_PP0P_/QN to u_rate_monitor.gap_tens[26]$_SDFFE_PP0P_/D
    slack    hold/wide/FF      0.016132 ns, u_sums.ram_enable[0]$_SDFF_PP0_/QN to g_sum[0].u_sum_ram.u_macro/ce_in
    goals    power_mw          113.33 (at most 121.88)
    ir       drop/VDD          0.837 % (at most 1.4)
    ir       drop/VSS          0.92771 % (at most 1.4)
    coverage lines             98.631 % (at least 90), 2305 of 2337 covered
    coverage branches          97.699 % (at least 90), 1104 of 1130 covered
    mutants  all               86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    mutants  control           70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

From the engine's report::

    slack    setup/wide/SS     0.040662 ns, u_code_nco.fraction[1]$_DFFE_PP_/QN to u_code_nco.fraction[22]$_DFFE_PP_/D
    slack    hold/wide/FF      0.012627 ns, load_addr[4] to u_pins.load_addr_q[4]$_DFF_P_/D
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
     - Run 031
     - Run 030
   * - top mutants, all and control
     - 26 of 30 (2 proved equivalent), 14 of 20 (none)
     - 25 of 30 (2), 15 of 20 (1)
   * - engine mutants, all and control
     - 30 of 30 (3), 15 of 20 (2)
     - 30 of 30, 14 of 20
   * - top lines and branches
     - 98.63%, 97.70%
     - 98.55%, 97.61%
   * - engine lines and branches
     - 98.20%, 97.59%
     - 97.69%, 96.99%
   * - every other figure
     - as run 030
     - see run 030

With the short core reset, the engine's design (engine 0 in the top's
bench) no longer leaves the handshake's stale answer (``ring_handshake.sv``
lines 160 and 161) unreached, which lifts the engine's coverage over the
figures of release 1.4's first sign-off (98.1% and 97.4%), and
``ring_registers`` catches its control mutant 97. Only the handshake's
abandoned access (line 138) and the ring node's flit and type errors remain
unreached in the engine.

What failed
-----------

The top's control draw caught 14 of 20, at the specification's 70% and under
the project's bar of 16. Its survivors are 92, 95, 100, 107 and 109, as in
run 030, and 96 (``'state == COMPUTE'`` stuck at 1 in the loop processor's
``first_select``). The draw's other 20 mutants are run 030's, so 96 is the
one that run 030 proved equivalent; in this run its proof did not end within
the command's time, which makes it a survivor. The engine's control draw
caught 15 of 20 (survivors 90, 96, 104, 106 and 107), also under the bar of
16. The block skew of 83.8 ps at SS still misses the project's goal of 80 ps
(run 030 gives the cause). ``signoff/pending`` lists each.

CI from a clean clone of commit c494cf6 (``.ci/run`` with an empty
``HOME``) passed 13 steps in 819 s; its function check of the top caught 26
of 30 and 14 of 20 mutants.
