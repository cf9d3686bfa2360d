Top placement
=============

The top was synthesized with the engines as black boxes and placed with the
routed engine's abstract and slow-corner view on a floorplan derived from the
measured areas. The first run missed the clock by 704 ps, the second met it.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 325.944 x 250.560 um, 1.30:1
   * - flat utilization at floorplan
     - 51.5% (cells, engines at 58% of their outline, and SRAMs)
   * - channels between engines
     - 11.07 um
   * - macros
     - 17 SRAMs and 8 engines, all N or FN, every SRAM pin edge facing at
       least 10 um of logic space
   * - keep-out
     - 40 x 35.1 um on the south edge, with slits for ``pll_hi`` and
       ``pll_lo`` only

The floorplan check passed, and failed as intended on a copy of the placed
DEF with a cell in the keep-out, an opening on M3 in the keep-out,
``adc_clk`` moved south and an SRAM flipped to face its neighbour.

First run
---------

Placed WNS was -704 ps and TNS -135.2 ns. The worst path was a 32-bit add in
the timescale, ``u_timescale.step_high_a[0]`` to ``step_high[31]``, built as
a ripple chain of 26 ``FAx1`` cells. Synthesis had reported::

    FLOW-040 the clock of 815 ps is missed by 537 ps, at core_clk
    FLOW-042 the clock is out of reach

Once the clock is out of reach, synthesis maps for area, which explains the
ripple adders. The cause was the test bypass of the reset synchronizers,
``test_mode ? pin : synchronized``, which synthesis had merged into AO21
logic, so that the reset pins appeared to reach about 8,000 synchronous
resets within one cycle (-170 ps from the port, +45.7 ps from the
synchronizer through the same tree). Case analysis cannot cut such merged
logic.

Fixes
-----

* The bypass became two instantiated kit cells, whose bypass arc the
  functional constraints disable with a written reason.
* The SRAMs' Liberty views were given to synthesis.
* The loop multiplier's 25 x 9 partial product was split into 25 x 5 and
  25 x 4 (-207 ps to +37.8 ps), the CORDIC shifters got their own iteration
  registers (-211 ps to met), and the normalizer's selects were registered
  (-160 ps to met).
* Placement gained a setup repair step.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - synthesized cells
     - 38,382
     - 39,248 (8,886 registers)
   * - synthesis estimate
     - out of reach, -537 ps
     - -5 ps at core_clk
   * - placed WNS
     - -704 ps
     - +37.8 ps
   * - placed TNS
     - -135.2 ns
     - 0
   * - placed hold (ideal clocks)
     -
     - -6.07 ps, ``ring_in_data`` to ``u_ring_entry``
   * - global route
     -
     - 15.8% usage, no overflow

The top's four scan chains hold 2,222, 2,222, 2,222 and 2,220 flip-flops,
with the 25 falling-edge flip-flops at their heads and no chain ending on a
synchronizer's first stage. The early sign-off run on the placed DEF passed
lock, placement, sdc, constrained and exceptions (SIGNOFF PARTIAL).

Not run here: the top's clock trees, routing and every check that needs
them. The hold miss is left to hold repair after the clock tree.

.. image:: img/mica_bb_place.png
