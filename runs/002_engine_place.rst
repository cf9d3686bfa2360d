Engine placement
================

The engine at ``TAPS`` 7 went through synthesis, floorplan, power grid, scan
flip-flop swap, global placement, scan stitching and legalization at
814.6 ps. Its die comes from the measured cell area at 58% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 12,449 (2,374 registers)
   * - die
     - 73.93 x 49.41 um, core 71.77 x 47.25 um
   * - utilization of the rows
     - 60.4% with taps
   * - scan chains
     - 594, 594, 594 and 592 flip-flops
   * - SLVT share
     - 4% of cells
   * - WNS, TNS, hold (ideal clocks)
     - +17.0 ps, 0, +17.4 ps

The worst paths are all tap accumulator loops, for example
``u_taps.g_sum[0].u_accumulator.sum[4]`` to ``sum[31]`` with 733 ps of arrival.
The placed netlist was proved equal to the RTL with ``scan_en`` held low.

The early sign-off run on the placed DEF gave::

    lock         pass
    placement    pass
    sdc          pass
    constrained  pass
    exceptions   pass
    SIGNOFF PARTIAL

Not run here: the clock tree, routing, parasitics and every check that needs
them. The margin of 17 ps is before the clock tree, whose skew will take part
of it.

.. image:: img/corr_engine_place.png
