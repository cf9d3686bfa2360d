Release 1.4: make signoff from a fresh clone
============================================

``make signoff SIGNOFF_WHOLE_JOBS=8 SIGNOFF_RUN_FLAGS=--record
PYTHON=/opt/eda/bin/python3`` ran once in a fresh clone of commit 3248680, with
an empty build folder and the fixed layout thread count of four. It rebuilt
the engine and the top from the RTL to GDS, checked the engine against
release 1.3's checksums, ran the sign-off command on both levels, then the
project's own checks, the power of each traffic with its goals and the
directed mode-change test on the RTL and on the routed netlists. Commit
3248680 adds to the release's function and layout (5ee8f2d) only the
``EPOCH_TIME`` check of the two code-wrap cases, so the layout equals that of
5ee8f2d. An earlier start of the same command at 5ee8f2d, on a machine since
replaced, reached the power step with the same slack, drop and coverage
figures and was lost with that machine, and a start at f5af1c5 was stopped
four minutes in, once the ``EPOCH_TIME`` check was written; nothing of either
is used here. It took 201 minutes on 15 cores::

    PASS signoff-engine (1209 s)
    PASS engine-identical (0 s)
    PASS signoff-top (5476 s)
    PASS scan-shift (9 s)
    PASS four-state (181 s)
    PASS targets (53 s)
    PASS flat-timing (63 s)
    PASS views-sdc (1719 s)
    PASS views-read (224 s)
    PASS power (2103 s)
    PASS mode-change (334 s)
    PASS mode-change-netlist (681 s)
    12 passed, 0 failed

Both levels signed off::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report, the slack, goal, drop, coverage and mutant items::

    slack    setup/wide/SS     0.004096 ns, u_timescale.base[3]$_SDFF_PP0_/QN to u_timescale.segment_low[31]$_SDFF_PP0_/D
    slack    hold/wide/FF      0.014953 ns, u_code.held[143]$_DFFE_PP_/QN to u_code_ram1.u_macro/wd_in[143]
    goals    power_mw          111.78 (at most 121.88)
    goals    die_area_um2      83028 (at most 83028)
    ir       drop/VDD          1.017 % (at most 1.4), 7.12 mV at core_memory_delay29173 (153.387, 125.55)
    ir       drop/VSS          0.85043 % (at most 1.4), 5.95 mV at core_memory_clock28917 (153.684, 125.28)
    coverage lines            98.808 % (at least 90), 2239 of 2266 covered
    coverage branches         97.88 % (at least 90), 1062 of 1085 covered
    mutants  all               90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants  control           75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
    drc      deck              ran 258 rules

The top's layout after routing is ``img/mica_bb_1_4_final.png``, its clock
gates with their feeds from the root ``img/mica_bb_1_4_clock_gates.png`` and
its clock tree ``img/mica_bb_1_4_clock_tree.png``. The top's final DEF equals
that of the development build of run 026 byte for byte.

.. image:: img/mica_bb_1_4_final.png

.. image:: img/mica_bb_1_4_clock_gates.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top of 1.4
     - Top of 1.3 (run 023)
   * - setup, SS, 5% OCV: wide, narrow, shift
     - +33.2 ps (wide)
     - +4.1, +70.6, +66.2 ps
     - +30.0 ps (wide)
   * - hold, FF, every mode
     - +11.5 ps
     - +15.0 ps
     - +16.8 ps
   * - flat timing, setup and hold
     -
     - +0.16 ps (wide, SS), +1.4 ps (shift, FF)
     - +24.5 ps, +7.5 ps
   * - block ``core_clk`` skew, SS and FF
     - 6.7 ps in the engine
     - 52.7 ps, 36.7 ps
     - 72.0 ps, 66.3 ps
   * - insertion, ``pll_hi`` and ``pll_lo``
     -
     - 584.1 ps, 589.8 ps
     - 549.0 ps, 538.1 ps
   * - PPS clock to pin, SS and FF
     -
     - 5.7 ps, 1.8 ps
     - 10.9 ps, 4.9 ps
   * - SLVT share
     - 4.8%
     - 16.7% (block 9.6%)
     - 15.8% (block 9.2%)
   * - utilization, routed
     - 62.3%
     - 56.1%
     - 55.9%
   * - static drop, VDD and VSS, sustained wide traffic
     - 0.14%, 0.15%
     - 1.02%, 0.85%
     - 0.91%, 0.81%
   * - lines and branches covered
     - 98.1%, 97.4%
     - 98.8%, 97.9%
     - 98.9%, 98.2%
   * - mutants caught
     - 30 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20 (engine 30, 16)
   * - DRC markers of the kit's deck, not judged
     - 19,855
     - 100,167
     - 103,657

Power at TT, with the goals of release 1.4 (Mica-BB specification, Power):

.. list-table::
   :header-rows: 1

   * - Traffic
     - Top
     - Logic (top less 46 mW)
     - Goal of the top
     - Release 1.3, top and logic (run 023)
     - Engine, each
   * - sustained wide
     - 111.78 mW
     - 65.78 mW, 84% of 1.3's
     - at most 121.88 mW (97%)
     - 124.23, 78.23 mW
     - 6.30 mW
   * - sustained narrow
     - 70.28 mW
     - 24.28 mW, 85% of 1.3's
     - at most 73.65 mW (97%)
     - 74.51, 28.51 mW
     - 2.15 mW
   * - idle, capture stopped
     - 59.14 mW
     - 13.14 mW, 52% of 1.3's
     - at most 61.05 mW (60%)
     - 71.09, 25.09 mW
     - 0.68 mW

``make power`` ran the three traffics side by side in 2,103 s and judged each
goal through the sign-off command's goals check; each figure equals that of
the development build of run 026, whose layout is the same. The roll-up by
unit (``build/power/mica_bb_TRAFFIC.units.txt``) gives, on wide traffic, 2.44
mW to the trunk and branches of ``core_clk``, 1.62 mW to the tree builder's
clock tree and 1.95 mW to repair buffers.

The engine's final DEF, netlist, GDS and SPEF equal release 1.3's by checksum
(``make engine-identical``); a copy of the checksum file with one changed
digit made the step fail (``1 computed checksum did NOT match``). The
mode-change test gave the same figures on the RTL (334 s)
and on the routed netlists (681 s): four changes with 128 of 128 channels
locked after each, ``time_out`` within 1.164 ns of the reference across the
changes to narrow mode and 0.233 ns across those to wide mode (limit 3 ns),
the longest core clock stop 3.954 ns, no core clock pulse shorter than
0.4073 ns, no lost access, and 3,378 context reads of which none equals no
state of the model.

Mutants and coverage
--------------------

The release run's top caught 15 of 20 control mutants with none proved
equivalent. Its survivors were 94, 95, 99, 106 and 108. Survivor 95,
``'state == COMPUTE'`` stuck at 1 in the loop processor's ``first_select``,
was proved equivalent by the same command in a run of the design, bench and
mutant checks alone at the same commit, with 4 jobs on an otherwise idle
machine (``signoff run signoff/mica_bb.toml --only design,bench,mutants -j
4``, 980 s): that run caught 16 of 20, with 95 and the next draw, 110,
proved equivalent and 111 caught in their place. In the release run the mutant check ran beside the deck check,
and the proof of 95 did not end within the command's minute, so it counted
as a survivor. Survivor 100 of the first draft of the release, chunk
control's ``first_write`` stuck at 1, is caught by ``code_wrap_wide`` in both
runs: the case now sets the time a quarter of the way into the first chunk of
the second epoch and reads ``EPOCH_TIME``'s seconds, which the mutant takes at
the chunk's last word (commit 3248680; Mica-BB verification plan, Responses,
sum window and changes with capture stopped).

The engine caught 15 of 20, with survivors 90, 95, 102, 104 and 105 and one
proved equivalent. Coverage of the top is 98.81% of lines (2,239 of 2,266)
and 97.88% of branches (1,062 of 1,085); five of the 23 branches not reached
are new in release 1.4, and ``signoff/pending`` names them.

CI
--

CI (``.ci/run`` from a clean clone with an empty HOME, 15 cores, nothing else
running) passed at each of the commits that followed the release run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Lanes
     - Wall time
     - Top's early sign-off
   * - beb1d60
     - four, as at 5ee8f2d
     - 1,459 s, over the 20 minutes
     - 736 s, its three audits one after another at three jobs
   * - 6120ee0
     - five, the engine's proof and early sign-off and the bench out of the
       layout lane
     - 1,179 s
     - 880 s
   * - 589a6be
     - five, the top's early sign-off at nine jobs
     - 823 s
     - 362 s, its three audits side by side

``checks/ci_lanes.sh`` gained ``after=STEP``, which holds a lane until a step
of another lane has its verdict. Run with a lane that fails on an unknown
target and a lane that waits for it, it reported the waiting lane's step as
``FAIL model-test (not run: no-such-target failed)`` and exited 1; a lane
that waits for a step no lane runs stops the script before any lane starts.

What failed or went unchecked
-----------------------------

* Control mutants at both levels and the top's coverage pass the
  specification's limits but fall below release 1.3's figures, which the
  project takes as its bar for this release; ``signoff/pending`` holds a row
  for each, keyed ``bar:``, which the sign-off command does not read. At the
  top the shortfall is the command's verdict on survivor 95 under load (row
  marked ``tool:``). The engine's survivor 102 is new although the engine's
  RTL is release 1.3's: the engine's sign-off bench runs the top, whose gated
  scheduler now holds the engine's load pins after the control beat, so the
  mutated engine reloads the same word.
* The top's setup margin is +4.1 ps at sign-off and +0.16 ps in flat timing,
  on the timescale's count from ``base`` behind the adjust gate.
* No capture pattern tests any clock gate's enable (design review row 23).
* The deck's markers fall in the rule classes that the kit's own blocks
  break, which the sign-off command does not judge.
* The release run did not run ``make unit``, which ``make signoff`` leaves to
  CI; the unit testbenches, the glitch-free mux's among them, passed in CI at
  589a6be.
