Top back end and first top sign-off
===================================

The top went from placement through its clock trees, routing, fill, GDS and
hand-off views, and the sign-off command and the project's own checks ran on
it for the first time. Each build took seven to nine minutes on six to eight
threads, so every fix below went through a full rebuild of the top.

First route
-----------

The first routed top (commit 24f2b8f) left no overflow and no router marker.
The flow's own extracted timing read setup +9.2 ps and hold +2.0 ps. Its
early sign-off had failed ``constrained`` on two scan links::

    crossings/wide: core_clk to pll_lo: no bound on paths to
      u_clock_reset.u_glitch_free_mux.u_lo_sync.stage[0]$_DFF_N_/SI

With ``scan_en`` low the cell checks SI only while SE is high, so the link
from a core register into a PLL-domain register had no check and no bound.
The scan pins of the PLL-domain registers now take a bound of two core
periods from ``core_clk``, with hold false, and the early run passed.

First whole run
---------------

The whole top run at commit a1f44a1 passed size, design, structure, equiv,
grid, bench, lvs, placement, rtl, coverage, electrical, parasitics, slack,
corners, power, ir, macros, constrained, clocks, sdc, exceptions and routing,
and failed two checks. It was stopped after 75 minutes, before drc and
mutants had reported, once the layout had to change::

    FAIL  crossings    12 of 20 items passed
    FAIL  gatesim      0 of 20 items passed
      corr_engine.sv:223: Assertion failed in mica_bb_tb.dut.u_u_engine5.no_load_in_pass

* gatesim: from a random or all-ones start the engines' synchronized resets
  read released for the first edges, before the port reset reached them, and
  three assertions fired at 0 and 2 ns in every case. Each now starts after
  its reset has been seen asserted.
* crossings: a top chain ended on ``u_pll_hi_reset_sync``'s first stage,
  because the stitcher's search for foreign clocks counted the buffers that
  placement adds as gates; buffers now count as none. The FIFO pointer,
  capture status and gap synchronizers are cleared by the FIFO clear of
  their half, which now stands under ``gated_by``, ``u_ring.write`` joined
  the held request fields, two entries named sources that nothing takes, and
  the chain ends that close on other trees reach ``scan_out``, which the
  functional modes time on ``core_clk``. A second whole run on the rebuilt
  top showed a single unlisted chain end left, now listed.

Own checks
----------

The first runs of the target checks and flat timing found three misses that
the sign-off command cannot see, since it times the top with the engines'
Liberty views.

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Cause
     - After the fixes
   * - block core_clk skew
     - 118.6 ps (SS)
     - SRAM clocks up to 80 ps before the mean register
     - 80 ps or less
   * - flat shift hold, FF
     - -169.4 ps, 68 endpoints an engine
     - scan_clk buffered as data ahead of the ring tree; engine closed with
       both clock pins on one edge
     - +6.5 ps
   * - flat setup, wide, SS
     - -34.8 ps on one engine copy
     - the router's timer takes a gate's inputs on one net as switching
       together, which the sign-off timer does not
     - +20.0 ps

The fixes were:

* Delay buffers bring each SRAM clock to within about 10 ps of the mean
  register after the tree builder's feed.
* The buffers that placement repair had put on ``scan_clk`` go, the ring and
  converter test muxes take placed feeds, and repair leaves the whole scan
  clock distribution alone. The core and ring trees are matched at the
  engines' registers in shift.
* The two trees still reach an engine over some 350 ps of separate clock
  path, derated apart, so the engine now closes shift with a clock on each
  pin and 80 ps more hold uncertainty between them (commit 2203550).
* The top's hold margin went from 15 to 20 ps after one ring hop read
  -0.27 ps flat.
* The own timing scripts turn the joint-input term off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - First route, 24f2b8f
     - Final, ca10228
   * - top setup, every mode, SS
     - +9.2 ps
     - +19.6 ps
   * - top hold, every mode, FF
     - +2.0 ps
     - +17.3 ps
   * - top cell area
     - 57,559 um2 with macros
     - 57,871 um2 with macros
   * - router markers, overflow
     - 0, 0
     - 0, 0
   * - PPS clock to pin apart, SS / FF
     - 11.4 / 5.0 ps
     - 4.2 / 1.2 ps
   * - engine setup / hold (flow)
     - +28.7 / +13.2 ps
     - +32.0 / +11.2 ps

.. image:: img/mica_bb_final.png
