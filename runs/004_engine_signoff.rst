Engine back end and sign-off
============================

The engine went from placement through its clock trees, routing, fill and
GDS, and its LEF and Liberty views were written one corner per session. The
whole sign-off run took 18 minutes 53 seconds at four cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 21.6 s
     - core_clk latency 139 to 145 ps, skew 5.9 ps (the tree builder's)
   * - routing
     - 24.5 s
     - no overflow, no router marker, M2 to M6
   * - finish
     - 17.8 s
     - 13,724 cells, 62% utilization, SLVT 6% of cells
   * - views
     - 20.2 s
     - LEF and slow, typical and fast Liberty

Routed slack from the sign-off run, in ps, with TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - wide
     - +37.3
     - +137.0
     - +37.0
     - +13.9
   * - narrow
     - +500.0
     - +576.9
     - +37.0
     - +13.9
   * - shift
     - +4272
     - +4475
     - +34.1
     - +13.9

The first route met output hold in shift at FF by only 0.28 ps
(``ring_out_data``), so shift mode at the fast corner joined wide mode in the
hold repair of the clock-tree and routing stages. The M5 straps went from
5.4 um to 2.7 um pitch after the flow's own drop estimate read 0.52% against
the engine's 0.6% share; it now reads 0.32%.

The sign-off report gave::

    PASS  size, equiv, rtl, structure, crossings, placement, grid, routing
    PASS  drc, lvs, corners, parasitics, slack, clocks, electrical, sdc
    PASS  constrained, exceptions, lock, design
    FAIL  bench, coverage, mutants, gatesim, power, ir
    FAIL  record
    SIGNOFF FAIL corr_engine

``clock_skew_ns`` was 0.0711 and ``clock_latency_ns`` 0.1294, with clock slew
27 ps against 60. The function checks failed because the engine's bench,
which is the top-level bench around it, found no model for the top's SRAMs,
and power and IR need that bench's workload. The configuration now names the
project's SRAM models. ``record`` needs the first recorded run.

.. image:: img/corr_engine_final.png

Second whole run
----------------

After the bench gained the SRAM models and the new cases, and the
glitch-free mux's assertion was scoped to the end of core reset (gate-level
runs from an all-ones start had set both enables at power-up), the whole run
was repeated at commit 77bdc9a with ``--record``. It took 37 minutes at six
cores::

    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS corr_engine: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +37.3 ps, hold +13.9 ps,
power 0.93 mW on the workload, 12,449 synthesized cells.
