Static drop at the top
======================

The top's whole run in run 006 missed its static drop share on VDD::

    FAIL  ir  drop/VDD  1.6931 % (at most 1.4), 11.9 mV at core_memory_clock28795 (177.228, 212.49)
    PASS  ir  drop/VSS  1.2703 % (at most 1.4), 8.89 mV at core_memory_clock28807 (126.36, 199.8)

Cause
-----

The worst drop of each 20 um tile of that run showed three spots of 7 to
12 mV on a die that is otherwise at 1 to 5 mV. Along the rows through the
worst spot, only one rail dropped, and it dropped over its whole length
above two SRAMs (drop in mV at every 25th node from x = 150 to 215 um)::

    y = 213.03  0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.2 0.2 0.2 0.4 0.5 1.0 1.7 0.8 ...
    y = 212.49  0.2 0.2 0.2 0.5 0.8 3.1 5.6 7.4 9.2 11.0 11.8 11.7 11.7 11.6 11.6 11.5 10.0 8.2 6.3 ...
    y = 211.95  0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.1 0.5 0.5 ...

The rail at 212.49 um lies on the edge of the 2 um halo of ``g_sum[4]`` and
``g_sum[5]``, which end at 210.48 um. The SRAM grid's halo cut the
standard-cell straps there, and their vias to that rail went with them: the
rail had vias up to M5 at x = 163.6 and 206.8 um and none between, where the
rail above it had one every 5.4 um. The SRAM clock buffer
``core_memory_clock28795`` and its delay buffer stood on that rail and drew
their current through 20 um of M1 and M2 from either end. The grid step had
warned of it from the first layout on, for five rails (one above each of
``g_sum[0]``, ``g_sum[1]``, ``g_sum[4]``, ``g_sum[5]`` and ``g_sum[6]``)::

    [WARNING PDN-0257] Rails beside macro g_sum\[4\].u_sum_ram.u_macro have no via up over two
      pitches of the straps: VDD (163.6320, 212.4810) - (206.7120, 212.4990) on M2 (1 in all).

The first layout passed only because no cell with much current stood on those
rails.

Fix
---

The SRAM grid's halo is now 1 um, inside the 2 um that the rows keep from an
SRAM, so the standard-cell straps reach every rail that holds cells. The grid
step gives no PDN-0257 warning. The clock tree, the SRAM clock buffers and
their delay buffers are unchanged, so none of the clock-side candidates (other
feed points, spread or fewer delay cells, straps over the SRAM clock region)
was needed or tried; the denser grid of run 006 is not used.

Results
-------

``signoff run --only crossings,slack,ir,clocks`` on the layout of commit
00b9465 (the grid change with a chain order that ``crossings`` failed and a
later commit mended, see the next run)::

    PASS  slack        54 of 54 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row mica_bb:ir:drop/VDD: remove the row
    PASS  clocks       27 of 27 items passed
    figures: period_ns=0.8146 setup_slack_ns=0.017188 hold_slack_ns=0.015443

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - This run
   * - VDD drop
     - 1.69%, 11.9 mV at ``core_memory_clock28795`` (177.2, 212.5 um)
     - 0.88%, 6.15 mV at ``core_memory_clock28698`` (202.2, 103.4 um)
   * - VSS drop
     - 1.27%, 8.89 mV at ``core_memory_clock28807`` (126.4, 199.8 um)
     - 0.87%, 6.10 mV at ``core_memory_clock28700`` (126.4, 177.7 um)
   * - worst 20 um tile, VDD
     - 11.9 mV
     - 6.1 mV
   * - setup, hold
     - +25.6 ps, +12.7 ps
     - +17.2 ps, +15.4 ps

The pending row ``mica_bb:ir:drop/VDD`` is removed. Skew and insertion were
measured by ``make targets`` on the next layout, of commit 88d8fc3, which has
the same grid and clock trees and differs only in the chain order (run 010):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 006
     - 88d8fc3
   * - ``core_clk`` skew across the block
     - 100 ps
     - 69.3 ps
     - 71.1 ps
   * - insertion from ``pll_hi``, ``pll_lo``
     - 700 ps
     - 558.9 ps, 562.4 ps
     - 558.9 ps, 564.7 ps
