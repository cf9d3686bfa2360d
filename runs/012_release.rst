Release 1.0: make signoff from a fresh clone
============================================

``make signoff SIGNOFF_WHOLE_JOBS=6 SIGNOFF_RUN_FLAGS=--record`` ran once in a
fresh clone of commit 50f8b4c, with an empty build folder and the fixed
layout thread count of four. It rebuilt both levels from the RTL to GDS and
their hand-off views, ran the sign-off command on the engine and then on the
top, and then the project's own checks. It took 100 minutes on 15 cores that
a CI run and a netlist simulation shared for part of the time::

    PASS signoff-engine (1452 s)
    PASS signoff-top (4392 s)
    PASS scan-shift (7 s)
    PASS four-state (121 s)
    PASS targets (24 s)
    PASS flat-timing (26 s)
    6 passed, 0 failed

Both levels signed off::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), as a change that moves the figures
requires; the file is committed with this record. The layout repeats: the
engine's netlist and DEF and the top's netlist and DEF are identical, by
checksum, to those of an earlier build of the same inputs in another folder.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - setup, every mode, SS, 5% OCV
     - +33.2 ps
     - +54.0 ps
   * - hold, every mode, FF
     - +11.5 ps
     - +16.9 ps
   * - static drop, VDD and VSS
     - 0.12%, 0.14% (limit 0.6%)
     - 0.89%, 0.94% (limit 1.4%)
   * - lines and branches covered
     - 97.3%, 96.8%
     - 98.4%, 97.7%
   * - mutants caught
     - 29 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - placed cells
     - 13,891
     - 67,330, with 17 SRAMs and 8 engines
   * - die
     - 73.926 x 49.410 um (3,652.7 um2)
     - 328.536 x 252.720 um (83,027.6 um2)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - DRC markers in rule classes that stock blocks also break
     - 19,855
     - 94,762
   * - power on the workload, TT
     - 0.94 mW
     - 129.0 mW (estimate: SRAM and engine power from their views)
   * - bench simulation, all runs
     - 27.8 s of 40
     - 28.0 s of 40

The top's worst drop is at the clock buffer ``clkbuf_4_18__f__10850_``
(202.2, 94.8 um), 6.56 mV on VSS. Its ``crossings`` check passed 21 of 21
items with no entry that names a chain end, and ``levels`` found the engine's
report of this run. The top's die area of 83,027.6 um2 meets the outline goal
of 83,028 um2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 4 engine chains (594, 594, 594 and 592 flops) and 36 top chains
       (2,223, 2,223, 2,223 and 2,221 in the top) shift with the listed
       lengths and inversions
   * - ``make four-state``
     - three runs of the routed netlists, one for each reset released first,
       75,032 to 90,549 samples each, no unknown control output
   * - ``make targets``
     - engine skew 6.7 ps, block skew 61.5 ps, insertion 501.4 ps from
       ``pll_hi`` and 502.8 ps from ``pll_lo``, PPS clock to pin 1.5 ps apart
       at SS and 0.1 ps at FF, SLVT 4.8% engine, 16.9% top, 9.4% block,
       utilization 62.3% engine rows and 55.3% top flat, channels 11.07 um,
       keep-out clean
   * - ``make flat-timing``
     - every mode at SS and FF passes; worst setup +27.6 ps (wide, SS), worst
       hold +13.2 ps (FF); the engine copies are within 0.1 ps of the engine
       alone

The directed mode-change test ran on the same routed netlists (run 007) and
passed.

Not checked
-----------

The top's Liberty, LEF and SPEF views have no reader in this repository. The
SRAMs have only typical views, so timing into and out of them at SS and FF and
the top's power are estimates. The four-state and scan shift runs have the
gaps that the verification plan lists. The DRC markers above are in the 15
rule classes that the command does not judge because the kit's own blocks
break them.
