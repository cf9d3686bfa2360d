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
