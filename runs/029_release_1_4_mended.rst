Release 1.4 with its mends: the steps of make signoff from a fresh clone
=======================================================================

A fresh clone of commit 65c65f1 with an empty build folder built both levels
and their hand-off views (``make views``, 18 minutes at the fixed layout
thread count of four), then ran every step of ``make signoff`` in three
lanes side by side with ``checks/ci_lanes.sh``::

    make views PYTHON=/opt/eda/bin/python3
    STEP_LOG_DIR=build/signoff/steps checks/ci_lanes.sh \
      "PYTHON=/opt/eda/bin/python3 SIGNOFF_WHOLE_JOBS=7 SIGNOFF_RUN_FLAGS=--record signoff-engine signoff-top" \
      "PYTHON=/opt/eda/bin/python3 scan-shift four-state targets flat-timing views-read mode-change mode-change-netlist" \
      "PYTHON=/opt/eda/bin/python3 views-sdc power"

The lanes ran because the steps in turn take over three hours. Both levels'
final DEFs equal those of the development build of run 028 byte for byte.
The lanes began at 03:59 and ended after 58 minutes::

    PASS scan-shift (4 s)
    PASS four-state (98 s)
    PASS targets (36 s)
    PASS flat-timing (41 s)
    PASS views-read (103 s)
    PASS mode-change (179 s)
    PASS views-sdc (546 s)
    PASS mode-change-netlist (454 s)
    PASS signoff-engine (1009 s)
    PASS power (991 s)
    PASS signoff-top (2467 s)

Both levels::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report::

    slack    setup/wide/SS     0.009258 ns, u_timescale.carry_middle$_SDFF_PP0_/QN to u_timescale.segment_upper[23]$_SDFF_PP0_/D
    slack    setup/narrow/SS   0.015512 ns, u_rate_monitor.gap_count_tens[1]$_SDFFE_PP0P_/QN to u_rate_monitor.gap_tens[28]$_SDFFE_PP0P_/D
    slack    hold/wide/FF      0.018294 ns, u_timescale.time_out[36]$_SDFF_PP0_/QN to u_timescale.time_out[33]$_SDFF_PP0_/SI
    goals    power_mw          113.17 (at most 121.88)
    goals    die_area_um2      83028 (at most 83028)
    ir       drop/VDD          0.73343 % (at most 1.4), 5.13 mV at core_gate_relay30250 (153.684, 151.47)
    ir       drop/VSS          0.72114 % (at most 1.4), 5.05 mV at core_gate_feed30211 (160.65, 124.2)
    coverage lines            98.741 % (at least 90), 2275 of 2304 covered
    coverage branches         97.742 % (at least 90), 1082 of 1107 covered
    mutants  all               86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    mutants  control           75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    crossings                  22 of 22 items passed

From the engine's report::

    slack    setup/wide/SS     0.03858 ns, u_taps.term[140]$_DFF_P_/QN to u_taps.g_sum[20].u_accumulator.sum[11]$_DFFE_PP_/D
    slack    hold/wide/FF      0.012038 ns, replay_data[28] to u_pins.replay_data_q[28]$_DFF_P_/D
    goals    die_area_um2      3652.7 (at most 3653)
    ir       drop/VDD          0.15614 % (at most 0.6)
    ir       drop/VSS          0.16414 % (at most 0.6)
    coverage lines             97.656 % (at least 90), 375 of 384 covered
    coverage branches          96.933 % (at least 90), 158 of 163 covered
    mutants  all               100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    mutants  control           70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

The layout of the top is ``img/mica_bb_1_4_mended_final.png``, its clock
gates with their feeds ``img/mica_bb_1_4_mended_clock_gates.png`` and its
clock tree ``img/mica_bb_1_4_mended_clock_tree.png``, drawn from the
development build of the same DEF; the engine's is
``img/corr_engine_1_4_final.png``.

.. image:: img/mica_bb_1_4_mended_final.png

.. image:: img/corr_engine_1_4_final.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
     - Release 1.4 first sign-off (run 027)
   * - setup, SS, worst mode
     - +38.6 ps
     - +9.3 ps (wide), +15.5 ps (narrow), +131.9 ps (shift)
     - +4.1 ps top, +33.2 ps engine
   * - hold, FF
     - +12.0 ps
     - +18.3 ps
     - +15.0 ps top, +11.5 ps engine
   * - flat timing, setup and hold
     -
     - +3.28 ps (wide, SS), +14.46 ps (FF)
     - +0.16 ps, +1.4 ps
   * - block ``core_clk`` skew, SS and FF
     - 6.4 ps in the engine
     - 47.1 ps, 29.6 ps
     - 52.7 ps, 36.7 ps
   * - insertion, ``pll_hi`` and ``pll_lo``
     -
     - 558.0 ps, 555.6 ps
     - 584.1 ps, 589.8 ps
   * - PPS clock to pin, SS and FF
     -
     - 2.4 ps, 1.5 ps
     - 5.7 ps, 1.8 ps
   * - SLVT share
     - 5.4%
     - 15.0% (block 9.3%)
     - engine 4.8%, top 16.7% (block 9.6%)
   * - utilization, routed
     - 62.9%
     - 56.4%
     - 62.3%, 56.1%
   * - static drop, VDD and VSS
     - 0.16%, 0.16%
     - 0.73%, 0.72%
     - engine 0.14%, 0.15%; top 1.02%, 0.85%
   * - lines and branches covered
     - 97.7%, 96.9%
     - 98.7%, 97.7%
     - engine 98.1%, 97.4%; top 98.8%, 97.9%
   * - mutants caught
     - 30 of 30, 14 of 20
     - 26 of 30, 15 of 20
     - engine 30, 15; top 27, 15
   * - power at TT: wide, narrow, idle
     - 6.41, 2.18, 0.74 mW
     - 113.17, 70.78, 60.03 mW (goals 121.88, 73.65, 61.05)
     - engine 6.30, 2.15, 0.68; top 111.78, 70.28, 59.14 mW
   * - ``time_out`` across a mode change
     -
     - 1.164 ns to narrow, 0.233 ns to wide, 128 of 128 locked, RTL and
       routed netlists
     - the same

Power rose by 1.39 mW in wide traffic and 0.89 mW at idle against the first
sign-off. The timescale, whose step pipeline now runs on the free tree,
takes 0.96 mW at idle in this run's roll-up by unit against the 0.53 mW that
run 026 gave it; the rest of the rise was not broken down, since run 027's
roll-up was lost with its build. The engine's
coverage and control mutants fell, because the locked testbench never makes a
request pending across the end of a core reset, so the handshake's stale
answer (``ring_handshake.sv`` lines 144 and 145) is never reached there and
its mutant 97 survives; ``ring_handshake_tb`` runs it. The engine's draw
changed with its netlist: survivors 90 (``response_valid`` stuck at 1 in the
handshake's accept), 96 and 104 (``control_write`` inverted in the
sequencer's loads of ``antenna_offset`` and ``carrier_step``, the kind of
release 1.4's survivor 102), 97, 106 (``store_valid`` inverted) and 107 (a
constant of the activity counter's hold).

The top's draw also changed with the netlist. Its survivors are 7, 13, 21
and 31 of all modules and 92, 95, 100, 107 and 109 of control logic, each
named with its cause in ``signoff/pending``. Survivor 13, the timescale's
``adjust_enable`` stuck at 1 as the load condition of ``addend_upper``, comes
from moving the step pipeline to the free tree: the register then reloads,
in the cycles without an adjust event, the value that its inputs already
give.

What was not run
----------------

The steps did not run in the order of ``make signoff`` but in the three lanes
above, each on its own log, with the same make targets and settings. The
development build's ``make four-state-bad`` and the other ``-bad`` targets
were not run again for this layout; their checks are unchanged.
