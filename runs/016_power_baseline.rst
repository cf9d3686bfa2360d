Power baseline of release 1.1 on sustained traffic
==================================================

Release 1.1 was signed with one power figure, 129.07 mW at the top and
0.937 mW for the engine, each averaged over the whole 740 us of the case
``workload``. Most of that run loads codes and contexts over the ring, so the
figure says little about a running receiver. This run measures release 1.1 on
sustained traffic in each mode and idle, by the method of the specification
(Mica-BB specification, Power), as the baseline of release 1.2.

``make -j3 power-baseline BASELINE_BUILD=/var/cache/mica-bb/release11`` ran
at commit 438c44b, with ``PYTHON=/opt/eda/bin/python3`` and ``POWER_JOBS=1``.
It writes release 1.1's cases (``--release 1.1``) into the build folder and
then, for each traffic, runs ``signoff run ... --only power`` on the engine
and then on the top, each with ``-D power=TRAFFIC`` and the release's files
named by ``-D``::

    signoff run signoff/corr_engine.toml --only power -j 1 -D power=wide \
      -D engine_dir=/var/cache/mica-bb/release11/corr_engine -D case_root=tests/cases \
      --out build/power_1.1/corr_engine_wide
    signoff run signoff/mica_bb.toml --only power -j 1 -D power=wide \
      -D top_dir=/var/cache/mica-bb/release11/mica_bb_eco \
      -D engine_power=build/power_1.1/corr_engine_wide.toml -D case_root=build/cases_1.1 \
      -D engine_views=/var/cache/mica-bb/release11/corr_engine \
      --out build/power_1.1/mica_bb_wide

The build is that of run 015, made by ``make signoff`` at commit a6c3f28: the
engine's ``final.def``, ``final.gds`` and views in ``corr_engine/``, and the
ECO's top in ``mica_bb_eco/``. The top's netlist reads release 1.1's ``ID``,
so it ran release 1.1's cases. The engine's sign-off runs the engine's netlist
inside this checkout's RTL top, which has release 1.1's function and a new
``ID``, so it ran this checkout's cases, which differ from 1.1's only in the
``ID`` lines. Every run gave ``SIGNOFF PARTIAL`` with a passing power check,
100% of the pins annotated and every clock at its period. A first run of the
same command before the commits gave the same figures, bit for bit.

Baseline
--------

All figures are at TT, in mW, over the window of each traffic. The top's
``macro`` figure holds the SRAMs' Liberty power, their fixed 46 mW and the
eight engines, which the sign-off command adds to ``macro`` and to the total
only, so ``internal``, ``switching`` and ``leakage`` are those of the top's
own cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, wide
     - Engine, wide
     - Top, narrow
     - Engine, narrow
     - Top, idle
     - Engine, idle
   * - ``power_mw``
     - 175.902
     - 6.322
     - 91.730
     - 2.154
     - 127.205
     - 0.685
   * - ``clock_power_mw``
     - 5.910
     - 1.252
     - 2.163
     - 0.420
     - 5.910
     - 0.223
   * - ``sequential_power_mw``
     - 11.075
     - 3.542
     - 3.905
     - 1.201
     - 11.032
     - 0.451
   * - ``combinational_power_mw``
     - 3.946
     - 1.528
     - 1.503
     - 0.533
     - 0.450
     - 0.012
   * - ``macro_power_mw``
     - 154.971
     - 0
     - 84.159
     - 0
     - 109.813
     - 0
   * - ``leakage_power_mw``
     - 2.398
     - 0.009
     - 2.397
     - 0.009
     - 2.445
     - 0.015
   * - ``internal_power_mw``
     - 70.568
     - 4.302
     - 23.846
     - 1.456
     - 69.311
     - 0.528
   * - ``switching_power_mw``
     - 6.359
     - 2.011
     - 2.253
     - 0.688
     - 3.965
     - 0.142
   * - ``workload_ns``
     - 50,050.1
     - 50,050.1
     - 150,150.1
     - 150,150.1
     - 50,050.1
     - 50,050.1
   * - window (ns of the run)
     - 295,138.3 to 345,188.4
     - same
     - 337,345.0 to 487,495.1
     - same
     - 294,398.3 to 344,448.4
     - same
   * - logic power (top less 46 mW)
     - 129.902
     -
     - 45.730
     -
     - 81.205
     -

Each window was derived by ``checks/power_window.py`` from the case and the
run's own log, which ``+verbose`` fills with the time of every ring access.
The converter is released in the ring cycle in which the write before
``release_adc`` is answered, and each power run confirmed that its netlist
run answered it at the time that the RTL run did::

    sustained_wide: converter released at 278455.000 ns in wide mode, 8 chunks of 8.14616 ns samples
    sustained_wide: window 295138.3 to 345188.4 ns, 6 chunk periods (50050.0 ns), next ring access at 354295.000 ns
    sustained_narrow: converter released at 287295.000 ns in narrow mode, 8 chunks of 24.43849 ns samples
    sustained_narrow: window 337345.0 to 487495.1 ns, 6 chunk periods (150150.1 ns), next ring access at 513275.000 ns
    idle: converter released at 277715.000 ns in wide mode, 8 chunks of 8.14616 ns samples
    idle: window 294398.3 to 344448.4 ns, 6 chunk periods (50050.0 ns), next ring access at 345195.000 ns

The figure settles within the window. The engine's run on each half of the
window, three chunk periods each, gave 6.3268 and 6.3190 mW in wide mode
(6.3221 over the whole) and 2.1559 and 2.1528 mW in narrow mode (2.1541), so
the halves differ by 0.12% and 0.14%.

Where the power goes
--------------------

``checks/power_units.py`` rolls up each run's ``power/instances.tsv``, here
as at commit 11977ab. Its totals and its clock, sequential, combinational and
macro parts equal the report's in all six runs. The top ten units of the top
in wide mode:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Power (mW)
     - Share
   * - ``corr_engine``, 8 at 6.322 mW
     - 8
     - 50.577
     - 28.8%
   * - SRAM ``fakeram_256x64``, sums
     - 7
     - 38.045
     - 21.6%
   * - SRAM ``fakeram7_256x256``, codes
     - 3
     - 25.299
     - 14.4%
   * - SRAM ``fakeram7_256x32``, chunk buffers
     - 4
     - 21.749
     - 12.4%
   * - SRAM ``fakeram7_128x64``, contexts
     - 2
     - 10.870
     - 6.2%
   * - SRAM ``fakeram7_2048x39``, history
     - 1
     - 8.431
     - 4.8%
   * - clock tree of the tree builder (``clkbuf_*``)
     - 368
     - 5.120
     - 2.9%
   * - repair buffers
     - 23,713
     - 3.220
     - 1.8%
   * - ``u_scheduler``
     - 1,418
     - 2.279
     - 1.3%
   * - ``u_registers``
     - 913
     - 1.424
     - 0.8%

The SRAMs draw 104.4 mW in wide mode: the fixed 46 mW of the limits, 2.2 mW
of leakage and 56.1 mW on their clock pins. The typical Liberty views charge
1.345 pJ at every clock edge whether the SRAM is selected or not, and every
SRAM clock pin takes ``core_clk`` ungated, so the clock pins alone are 31.9%
of the top's power in wide mode (56.14 mW), 20.4% in narrow mode (18.71 mW)
and 44.1% idle (56.14 mW). They are 43% of the logic power in wide mode and
69% of it idle. The replay tree ``u_replay`` draws 0.25 mW in wide mode. Idle
costs 127.2 mW against 175.9 mW under full traffic, because the SRAM clocks,
the clock trees and the top's registers (``u_scheduler``, ``u_registers``,
``u_timescale``) draw nearly the same with or without traffic.

Synthesis flattens the units' gates under plain numbers and only registers
keep their unit's name, so the roll-up counts most combinational gates apart
(29,275 at the top, 0.62 mW in wide mode; 9,984 in the engine, 1.22 mW).
Within the engine in wide mode the taps draw 1.90 mW (30.1%), its clock tree
1.23 mW (19.4%), those gates 1.22 mW (19.3%), the sequencer 0.36 mW and the
code NCO 0.25 mW.

The engine's figures
--------------------

Under sustained traffic each engine draws 6.322 mW in wide mode and
2.154 mW in narrow mode, nearly the same energy per chunk (316 nJ and 323 nJ
over six chunk periods). Idle, with its clock gates closed, it draws 0.685 mW,
mostly in its clock tree (0.22 mW), its register block, its ring node and
its pin registers.

Release 1.1's 0.937 mW was the engine's own sign-off run of the case
``workload`` on ``dut.u_engine0``, averaged over the whole 740 us. Four chunks
are processed in that case, four chunk periods or 33.4 us, while the other
95% of the run loads and reads over the ring with the engine's clock gates
closed. The idle and sustained figures give 0.685 + 0.045 x (6.322 -
0.685) = 0.94 mW for that mix, so the workload's figure is an idle figure
with a little traffic in it, and it moves with the length of the script.

Goals and the static drop
-------------------------

Release 1.2's goals follow from the logic power above: at most 46 + 0.8 x
129.90 = 149.92 mW in wide mode and 46 + 0.8 x 45.73 = 82.58 mW in narrow
mode, on the same traffic, window and corner. They stand as ``[[goal]]``
entries in ``signoff/power/mica_bb_wide.toml`` and ``mica_bb_narrow.toml``,
and as a pending row until release 1.2 meets them.

``make power-wide`` ran once more on the same build, at commit 52546a9, with
``POWER_TOP_CHECKS=power,ir,bench,placement,goals`` and ``POWER_JOBS=3``, to
see the goal judged and the static drop at sustained power. The engine gave
6.322 mW again, and the top::

    PASS  ir           2 of 2 items passed, 927 s
            fail power_mw: 175.9 (at most 149.92) [open: release 1.2's power goals ...]
    SIGNOFF PARTIAL mica_bb (not signed off): 4 passed; open: goals; not run: ...

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Workload (run 015)
     - Sustained wide
     - Limit
   * - top, VDD and VSS
     - 0.89%, 0.94%
     - 0.94%, 1.04%
     - 1.4%
   * - engine, VDD and VSS
     - 0.12%, 0.14%
     - 0.14%, 0.15%
     - 0.6%

The worst points are clock buffers (``clkbuf_4_18__f__10850_`` at the top,
``clkbuf_leaf_2_core_clk`` in the engine), which draw the same with or
without traffic, so the drop rises far less than the power. The engine's drop
comes from ``signoff run signoff/corr_engine.toml --only power,ir`` on the
same engine, with the configuration of commit 54e91d3 before it was
committed. Since the main configurations now take sustained wide traffic, the
whole sign-off of both levels judges the static drop at this power.

How the top counts the engines
------------------------------

Two things were found by running the command:

* ``[power] workload`` takes plusargs of a run that is not in the bench
  list. The engine's run with ``+case=sustained_wide``, which neither bench
  list holds, passed and gave 6.322 mW; so did every run above.
* The top counts a hardened engine at the ``power_mw`` of the best earlier
  report of that engine's GDS: a ``report.json`` beside the ``--out`` folder
  or under ``build/signoff/``, or the ``[[macro]] report`` paths, that holds
  the GDS's checksum among its inputs and names ``corr_engine``, taking a
  whole run before a partial one and then the newest. A ``--only power`` run
  of the engine does not read its GDS, so it never qualifies, and the top
  then counts the engine at a whole run of another traffic or at nothing.
  ``[power.macro_mw] corr_engine`` in the project's configuration adds to the
  locked table and replaces the run's figure, and the top's power check then
  lists ``corr_engine`` among the macros whose power is what Liberty and
  power.macro_mw state. ``make power`` writes
  that table from the engine's report into the build folder
  (``build/power_1.1/corr_engine_wide.toml``, 6.322079962605303 mW) and
  names it with ``-D engine_power``; the roll-up then finds each engine at
  exactly that figure.

Own checks
----------

``make power-windows`` passed on the RTL for all three cases, and
``make power-windows-bad`` reported the wide window moved by one chunk period
(``from_ns 303480.0 (the case gives 295138.3)``) and a read moved to
320,000 ns (``a ring access falls inside the window``). ``make
power-units-bad`` on the wide runs passed the true table and failed each
copy::

    power units: build/power_units_bad/cut/power/instances.tsv: line 2000 cannot be read: 'FILLER_102_3595\tFILLER_ASAP7_75t_R\t0.0'
    power units: the roll-up does not add up to the report: power_mw 179.204644, the report 175.901946; ...
    power units: [Errno 2] No such file or directory: 'build/power_units_bad/missing/power/instances.tsv'

A power run that does not end in ``SIGNOFF PARTIAL`` or ``PASS`` stops the
target: ``make power-idle`` with a missing engine folder stopped after the
engine's ``SIGNOFF FAIL``. The three cases passed on the RTL (``make cases
bench``), and ``sustained_wide`` with the samples of ``sustained_narrow``
failed all 112 of its sum reads.

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Wall time
   * - ``power-baseline``, three traffics side by side
     - 3 x 1
     - 33.1 min
   * - engine, wide, narrow and idle, in it
     - 1 each
     - 18.6, 14.5 and 15.2 min
   * - top, wide, narrow and idle, in it
     - 1 each
     - 14.2, 14.1 and 13.8 min
   * - the same before the commits
     - 3 x 2
     - 21.1 min (engines 8.8 to 11.6, tops 8.1 to 9.2)
   * - engine, one half window (settling)
     - 1
     - 16 to 19 min
   * - ``make power-wide`` with ir, bench, placement and goals
     - 3
     - 27.5 min (ir 15.5 min, power 10.2 min)

Other sign-off runs and builds shared the 15 cores throughout. The engine's
runs are the slower because its bench simulates the whole RTL top around
the engine's netlist.

Not run
-------

* Release 1.2, which this checkout builds, was neither built nor measured,
  and ``make power`` has run only with the baseline's settings.
* Only TT. Glitch power is not counted, since the activity comes from runs
  without cell delays. The SRAMs rest on typical Liberty views and the fixed
  power of the limits, so every top figure is an estimate.
* The windows hold no loop processor work and no ring traffic. Idle was
  measured in wide mode only.
* The settling of the figure was checked on the engine, not on the top.
* The static drop at sustained power was run in wide mode only.
