Runs
====

Every run that reached a stage is listed here. Times are at SS, 0.63 V,
100 C, wide mode (814.6 ps), with 5% derates and 3% setup uncertainty, unless
the record says otherwise. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001_engine_sizing`
     - 0dd62bd
     - ``corr_engine``
     - synthesis, TAPS 3 to 7
     - +2 to +9
     - 0
     -
     -
     -
     - 1,485 (TAPS 7)
   * - :doc:`002_engine_place`
     - 63bca14
     - ``corr_engine``
     - global placement with scan
     - +17.0
     - 0
     - +17.4
     - 0.18 (placer)
     -
     - 1,965 cells in a 73.9 x 49.4 die
   * - :doc:`003_top_place`
     - c57f19e
     - ``mica_bb``
     - global placement with scan
     - +37.8 (first run -704)
     - 0 (first run -135,200)
     - -6.1
     - 0
     -
     - 24,227 cells and SRAMs in a 325.9 x 250.6 die
   * - :doc:`004_engine_signoff`
     - 09d5f18, 77bdc9a
     - ``corr_engine``
     - routed, GDS, SIGNOFF PASS
     - +37.3
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 13,724 cells in a 73.9 x 49.4 die
   * - :doc:`005_top_backend`
     - 24f2b8f to ca10228
     - ``mica_bb``
     - routed, GDS, first whole sign-off (crossings and gatesim failed)
     - +9.2 (first route) to +19.6
     - 0
     - +2.0 (first route) to +17.3 (FF)
     - 0
     - 0 router markers
     - 57,871 with macros in a 328.5 x 252.7 die
   * - :doc:`006_signoff`
     - ca10228 (layout), a67509a (runs)
     - ``corr_engine``, ``mica_bb``
     - whole sign-off of both levels, own checks
     - +25.6 (top), +41.1 (engine)
     - 0
     - +12.7 (top), +11.5 (engine)
     - 0
     - 0 judged
     - 13,849 engine cells; 71,637 top cells
   * - :doc:`007_mode_change`
     - 50f8b4c
     - ``mica_bb``
     - RTL and routed netlist, directed mode-change test passing
     -
     -
     -
     -
     -
     -
   * - :doc:`008_reset_access`
     - 5e9f9a3
     - ``corr_engine``, ``mica_bb``
     - RTL bench and function sign-off, case ``reset_traffic``
     -
     -
     -
     -
     -
     -
   * - :doc:`009_static_drop`
     - 00b9465
     - ``mica_bb``
     - routed, ``--only crossings,slack,ir,clocks``
     - +17.2
     - 0
     - +15.4 (FF)
     - 0
     - 0 router markers
     -
   * - :doc:`010_chain_ends`
     - 52d04d9 to 88d8fc3
     - ``corr_engine``, ``mica_bb``
     - routed, ``--only crossings`` (both) and ``slack`` (engine), own checks
     - +40.1 (flow), +33.2 (engine)
     - 0
     - +16.5 (flow), +11.5 (engine)
     - 0
     - 0 router markers
     -
   * - :doc:`011_ci`
     - 03dfad9
     - ``corr_engine``, ``mica_bb``
     - CI in three lanes, clean clone
     -
     -
     -
     -
     -
     -
   * - :doc:`012_release`
     - 50f8b4c
     - ``corr_engine``, ``mica_bb``
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, own
       checks passing
     - +54.0 (top), +33.2 (engine)
     - 0
     - +16.9 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - 13,891 engine cells; 67,330 top cells
   * - :doc:`013_handoff_constraints`
     - 2b0c230 to 893ea5d
     - ``corr_engine``, ``mica_bb``
     - hand-off views of the release databases, ``make views-sdc``
     -
     -
     -
     -
     -
     -
   * - :doc:`014_eco_pps_enable`
     - 3472e11 to a6c3f28
     - ``mica_bb`` (ECO)
     - PPS-enable ECO on the routed top of 1.0 to GDS; ``frozen`` and
       ``equiv`` pass
     - +34.5 (flow report)
     - 0
     - +18.2 (flow report)
     - 0
     - 0 router markers
     - 848 cells added, 225 removed, 0 moved
   * - :doc:`015_release_1_1`
     - a6c3f28
     - ``corr_engine``, ``mica_bb_eco``
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at the engine and the
       ECO's top, own checks passing (``views-sdc`` after a rule fix)
     - +40.7 (top), +33.2 (engine)
     - 0
     - +16.9 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - 13,891 engine cells; 67,953 top cells
   * - :doc:`016_power_baseline`
     - 438c44b
     - ``corr_engine``, ``mica_bb_eco`` (release 1.1 build of run 015)
     - ``--only power`` on sustained wide and narrow traffic and idle: 175.9,
       91.7 and 127.2 mW top, 6.32, 2.15 and 0.69 mW engine (TT, estimates)
     -
     -
     -
     -
     -
     -
   * - :doc:`017_release_1_1_rebuild`
     - b583ac4
     - ``corr_engine``, ``mica_bb_eco``
     - ``make signoff`` from a fresh clone: both levels pass every check but
       ``lock`` (the testbench locked after release 1.1) and, at the top,
       ``levels``; every own check passes; netlists, DEFs and views equal run
       015's
     - +40.7 (top), +33.2 (engine)
     - 0
     - +16.9 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - as run 015
   * - :doc:`018_sram_clock_gates`
     - 7af7cab (development build)
     - ``mica_bb``
     - SRAM clock gates; first build stopped at global route (overflow), then
       routed with the pass scheduler's selects kept once a tap; timing
       passes; 124.19 mW wide and 74.49 mW narrow (TT, estimates)
     - +30.0, first given as +69.6 (first build -74 at global route)
     - 0
     - +16.8
     - 0 (first build: GRT-0232)
     - 0 router markers
     - 9,703 um2 of cells
   * - :doc:`019_release_1_2`
     - a9a7096
     - ``corr_engine``, ``mica_bb``
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, every
       own check, power and the mode-change test passing; 124.2, 74.5 and
       71.1 mW wide, narrow and idle (TT, estimates)
     - +30.0 (top), +33.2 (engine)
     - 0
     - +16.8 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - 13,891 engine cells; 71,943 top cells, 9,703 um2
   * - :doc:`020_pps_switch_reproduction`
     - 56ea5a2 (the ECO's tree)
     - ``mica_bb`` RTL
     - release 1.3's timescale unit bench and case ``pps_switch`` on release
       1.2's RTL: 472 and 19 errors (stretched and misplaced pulses); on
       release 1.3's RTL both pass
     -
     -
     -
     -
     -
     -
   * - :doc:`021_eco_pps_once`
     - 48229f8, b398c2d, ad62279 (development builds)
     - ``mica_bb_eco``
     - ECO on release 1.2's routed top: 263 cone cells, 498 added, 47
       removed; six clock steps tried, block skew 71.7 ps (99.2 in release
       1.2) with the loop gate's delay buffer
     - +2.6 (first -4.0)
     - 0
     - +16.8
     - 0
     - 0 router markers
     - as release 1.2, and the ECO's cells
   * - :doc:`022_release_1_3_first`
     - 56ea5a2
     - ``corr_engine``, ``mica_bb_eco``
     - ``make signoff ECO=pps_once`` from a fresh clone, stopped after flat
       timing: SIGNOFF PASS at both levels, flat timing -0.24 ps on the new
       PPS path
     - +2.6 (top), +33.2 (engine); flat -0.24
     - 0; flat -0.24
     - +16.8 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - 498 cells added, 47 removed
   * - :doc:`023_release_1_3`
     - ad62279
     - ``corr_engine``, ``mica_bb_eco``
     - ``make signoff ECO=pps_once`` from a fresh clone: SIGNOFF PASS for the
       engine and the ECO's top, every own check, power, the ECO's tests and
       the mode-change test passing; block skew 72.0 ps; 124.2, 74.5 and
       71.1 mW (TT, estimates)
     - +30.0 (top), +33.2 (engine); flat +24.5
     - 0
     - +16.8 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - 570 cells added, 47 removed, 0 moved
   * - :doc:`024_clock_gate_branches`
     - 55b7e42 and the tree change
     - ``mica_bb``
     - development build to the finish: clock gates at their registers,
       relayed feeds and a second balance on the global routes; block skew
       73.0 ps (goal 80)
     - +23.3 (sign-off ``slack``)
     - 0
     - +7.2 (sign-off ``slack``)
     - 0
     - 0 router markers
     - 58,108
   * - :doc:`025_fold_1_3`
     - 55b7e42 to 035341e
     - ``mica_bb``
     - release 1.3 folded into the RTL; cases differ from 1.3's only in the
       ``ID`` lines; glitch-free mux bench on the current ports; PPS tests
       across a switch, and the fault of a set in a switch found and mended
     -
     -
     -
     -
     -
     -
   * - :doc:`026_top_clock_gating`
     - c880545
     - ``mica_bb``
     - development build of the gated top to the finish: 38 new gates, power
       111.8, 70.3 and 59.1 mW (TT, estimates), block skew 52.7 ps; chains
       by gate take hold buffers from 16,391 to 8,061
     - +4.1 (sign-off ``slack``); flat +0.16
     - 0
     - +15.0 (sign-off ``slack``)
     - 0
     - 0 router markers
     - top cells 10,196 (56.1%)
   * - :doc:`027_release_1_4`
     - 3248680
     - ``corr_engine``, ``mica_bb``
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, the
       engine equal to release 1.3's by checksum, every own check, power
       111.8, 70.3 and 59.1 mW (TT, estimates) within the goals, and the
       mode-change test passing; block skew 52.7 ps at SS, 36.7 ps at FF
     - +4.1 (top), +33.2 (engine); flat +0.16
     - 0
     - +15.0 (top), +11.5 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - top cells 10,196 (56.1%)
   * - :doc:`028_release_1_4_mends`
     - 07f6f89 to 65c65f1
     - ``corr_engine``, ``mica_bb``
     - development builds of the mends of release 1.4's defects: mux reset
       synchronizer on its own edge, converter status from its own
       register, engine outline frozen, the timescale's step pipeline on the
       free tree, a super-low-Vt swap at the finish and the engine's shift
       hold allowance
     - -332.3 to +3.1 (top, finish); +28.7 (engine)
     - -7.1 before the swap, 0 after
     - +4.4 (top), +11.8 (engine); flat +14.5
     - 0
     - 0 router markers
     - engine die 3,653 um2 (58.3% at the floorplan)
   * - :doc:`029_release_1_4_mended`
     - 65c65f1
     - ``corr_engine``, ``mica_bb``
     - the steps of ``make signoff`` in three lanes from a fresh clone:
       SIGNOFF PASS at both levels, every own check, power 113.2, 70.8 and
       60.0 mW (TT, estimates) within the goals, and the mode-change test
       passing; block skew 47.1 ps at SS, 29.6 ps at FF
     - +9.3 (top), +38.6 (engine); flat +3.28
     - 0
     - +18.3 (top), +12.0 (engine)
     - 0
     - 0 router markers; DRC and LVS pass
     - engine die 3,652.7 um2; top cells 10,042 um2 (56.4%)
   * - :doc:`030_release_1_4_count_and_handshake`
     - 36ce9b8
     - ``corr_engine``, ``mica_bb``
     - the mends of the count after a converter reset and of the
       handshake's held answer, each test failing on 65c65f1's RTL; the
       steps of ``make signoff`` in three lanes from a fresh clone: SIGNOFF
       PASS for the engine, the top failing only on mutants (25 of 30 under
       85%), ``make targets`` failing only on the block-skew goal (83.8 ps
       against 80 ps), every other own check passing, power 113.3, 70.9 and
       60.2 mW within the goals
     - +34.3 (top), +40.7 (engine); flat +28.09
     - 0
     - +16.1 (top), +12.6 (engine); flat +2.99
     - 0
     - 0 router markers; DRC and LVS pass
     - engine 58.2% at the floorplan; top 56.5% routed
   * - :doc:`031_release_1_4_short_core_reset`
     - b263a9c
     - ``corr_engine``, ``mica_bb``
     - the short core reset in ``ring_registers``, failing with mutant 5
       applied by hand; the steps of ``make signoff`` from a fresh clone:
       SIGNOFF PASS for both levels (top mutants 26 of 30), ``make
       targets`` failing only on the block-skew goal (83.8 ps against
       80 ps), every other own check passing, the layout and its figures
       those of run 030
     - +34.3 (top), +40.7 (engine); flat +28.09
     - 0
     - +16.1 (top), +12.6 (engine); flat +2.99
     - 0
     - 0 router markers; DRC and LVS pass
     - engine 58.2% at the floorplan; top 56.5% routed
   * - :doc:`032_workload_clock_filter_step`
     - c2c47db
     - ``corr_engine``, ``mica_bb``
     - ``workload`` checks that the clock filter's steps reach the
       timescale, failing with ``clock_step_valid``'s reset condition
       inverted by hand; the steps of ``make signoff`` from a fresh clone:
       SIGNOFF PASS for both levels (top mutants 26 of 30 and 15 of 20),
       ``make targets`` failing only on the block-skew goal (83.8 ps
       against 80 ps), every other own check passing, the layout and its
       figures those of run 031
     - +34.3 (top), +40.7 (engine); flat +28.09
     - 0
     - +16.1 (top), +12.6 (engine); flat +2.99
     - 0
     - 0 router markers; DRC and LVS pass
     - engine 58.2% at the floorplan; top 56.5% routed
