Release 1.1: make signoff from a fresh clone
============================================

``make signoff SIGNOFF_WHOLE_JOBS=6 SIGNOFF_RUN_FLAGS=--record`` ran once in a
fresh clone of commit a6c3f28, with an empty build folder and the fixed
layout thread count of four. It rebuilt both levels of release 1.0 from the
RTL to GDS, applied the PPS-enable patch to a copy of the tree, ran the ECO
on the routed top (run 014), ran the sign-off command on the engine and on
the ECO's top, and then the project's own checks on them. It took 117 minutes on
15 cores that other runs shared for part of the time::

    PASS signoff-engine (1539 s)
    PASS signoff-eco (4557 s)
    PASS scan-shift (8 s)
    PASS four-state (113 s)
    PASS targets (35 s)
    PASS flat-timing (39 s)
    FAIL views-sdc (716 s)
    6 passed, 1 failed

``views-sdc`` failed because it could not run, not because a file timed
differently: the sessions under the project's constraints read the SPEF that
the views' own sessions extract, and their make rule did not wait for the
views, which this clean build had not yet written. Each of the nine top
sessions stopped with ``cannot read file build/mica_bb_eco/views/slow.spef``
(and typical, fast), and the check reported ``VIEWS SDC FAIL: a session was
not measured``. The rule now waits for the views (commit 2cc3bc5), and
``make views-sdc`` ran again in the same build, on the same databases and
views, as the table below gives. The engine's sessions had run, since its
views were built for its sign-off.

Both levels signed off::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which gains the rows of ``mica_bb_eco``;
the file is committed with this record. ``levels`` found the engine's report
of this run, and ``frozen`` compared the ECO's layout with release 1.0's DEF
as this run rebuilt it.

Release 1.0 rebuilt exactly: the netlists after synthesis, the final
netlists and the final DEFs of both levels have the MD5 sums of run 012
(engine ``cb61c254``, ``fcfbb00c``, ``37e8f186``; top ``81488d62``,
``46f12a5e``, ``b28ea80a``). The ECO's netlist and DEF equal, by checksum,
those of the earlier build of run 014 in another folder.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top of 1.1 (ECO)
     - Top of 1.0 (run 012)
   * - setup, every mode, SS, 5% OCV
     - +33.2 ps
     - +40.7 ps
     - +54.0 ps
   * - hold, every mode, FF
     - +11.5 ps
     - +16.9 ps
     - +16.9 ps
   * - static drop, VDD and VSS
     - 0.12%, 0.14% (limit 0.6%)
     - 0.89%, 0.94% (limit 1.4%)
     - 0.89%, 0.94%
   * - lines and branches covered
     - 98.1%, 97.4%
     - 98.9%, 98.2%
     - 98.4%, 97.7%
   * - mutants caught
     - 30 of 30, 16 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - placed cells
     - 13,891
     - 67,953
     - 67,330
   * - ECO: cells added, removed, resized, moved; nets rerouted
     -
     - 848, 225, 0, 0; 2,081 (goals 909, 722, 0, 0; 2,434)
     -
   * - power on the workload, TT
     - 0.94 mW
     - 129.1 mW (estimate)
     - 129.0 mW (estimate)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The top's setup slack is 13 ps smaller than 1.0's. Its worst path is a
release path, from ``u_registers.signal_offset[102]`` to
``u_loop.phase_step[18]``, whose start register now also drives one of the
new response-data cones, so its output carries the new load.

``equiv`` proved every register, output and macro input of the ECO's
netlist equal to the resynthesized patched RTL. ``rtl`` found the netlist
equal to that RTL, with 32 of 29,254 compare points resting on random runs
(the multiplier's partial products, as in 1.0).

The survivors of the top's mutant draw are 1.0's documented ones and 111, a
mutant of the sum memories' reserved window. A workload test that catches it
came after this run (commit e8e198b): the sign-off command's function checks
on that commit caught 27 of 30 and 16 of 20 (``--only
lock,design,bench,coverage,mutants``), and the verification plan describes it.

Own checks on the ECO's top
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 4 engine chains (594, 594, 594 and 592 flops) and 36 top chains
       (2,223, 2,224, 2,223 and 2,223 in the top, the three new registers
       included) shift with the listed lengths and inversions
   * - ``make four-state``
     - three runs of the routed netlists with release 1.1's bench, one for
       each reset released first, 76,849 to 90,549 samples each, no unknown
       control output, one PPS pulse in each mode of each run
   * - ``make targets``
     - engine skew 6.7 ps, block skew 61.7 ps, insertion 501.9 ps from
       ``pll_hi`` and 503.4 ps from ``pll_lo``, PPS clock to pin 1.4 ps apart
       at SS and 0.1 ps at FF, SLVT 4.8% engine, 17.0% top, 9.5% block,
       utilization 62.3% engine rows and 55.4% top flat, channels 11.07 um,
       keep-out clean
   * - ``make flat-timing``
     - every mode at SS and FF passes; worst setup +27.6 ps (wide, SS), worst
       hold +13.2 ps (FF)
   * - ``make views-sdc``
     - failed in the run, unable to read the top's SPEF (above); after the
       rule fix, in the same build, all 18 files (both levels, three modes,
       three corners) time as the project's constraints do, every worst slack
       and endpoint slack within 0.0000 ps (tolerance 0.01 ps), 40,672
       endpoints a top functional mode and 34,914 in shift, with the same
       unconstrained endpoints (4 and 1,707)

The bad input of each own check was run once on the ECO's top:
``make scan-shift-bad`` (3 of 4 engine chains and 3 of 36 top chains fail as
predicted) and ``make four-state-bad`` (both bad runs report the unknown they
cause) on an earlier build with the same netlists, and ``make targets-bad``
(every expected miss reported) and ``make views-sdc-bad`` (both bad copies
caught) in this run's build at commit a0b6c90. ``make mode-change-bad`` in the
1.1 tree fails its context check as it must. The directed mode-change test passed
on the 1.1 RTL and on the ECO's routed netlists (run 014).

After the release commit
------------------------

The workload case gained eight ring reads of sums during turnarounds, which
catch mutant 111. At commit a0b6c90 ``make signoff-eco
SIGNOFF_WHOLE_JOBS=8`` ran the sign-off command on the ECO's top again in the
same build, in 52 minutes, with nothing rebuilt::

    SIGNOFF PASS mica_bb_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed against the rows committed from the release run, and the
figures were those above, power (129.07 mW) included. The mutant draw caught
27 of 30 and 16 of 20, with 111 caught in ``case=workload``. The engine was
not signed again on the changed workload.

Not checked
-----------

The top's Liberty, LEF and SPEF views have no reader in this repository
beyond ``make views-sdc``. The SRAMs have only typical views, so timing into
and out of them at SS and FF and the top's power are estimates. The
four-state and scan shift runs have the gaps that the verification plan
lists.
