Integration notes
=================

These notes are for the chip that instantiates ``mica_bb``. The ports and
registers are in the Mica-BB interface description, and the function in the
Mica-BB specification.

Views
-----

``make`` (the ``views`` target) builds every view from the repository into
``build/``. The Liberty views are written in wide mode, one corner per
session, from copies of the constraints without ``set_driving_cell``. The
SRAMs have typical views only, so the top's slow and fast views are
estimates where a path meets an SRAM.

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Top
   * - netlist
     - ``build/corr_engine/final.v``
     - ``build/mica_bb/final.v``
   * - DEF and GDS
     - ``build/corr_engine/final.def``, ``final.gds``
     - ``build/mica_bb/final.def``, ``final.gds``
   * - SPEF
     - ``build/corr_engine/final.spef``
     - ``build/mica_bb/final.spef``
   * - LEF abstract
     - ``build/corr_engine/corr_engine.lef``
     - ``build/mica_bb/mica_bb.lef``
   * - Liberty, SS, TT and FF
     - ``build/corr_engine/corr_engine_{slow,typical,fast}.lib``
     - ``build/mica_bb/mica_bb_{slow,typical,fast}.lib``
   * - constraints
     - ``constraints/corr_engine_{wide,narrow,shift}.sdc``
     - ``constraints/mica_bb_{wide,narrow,shift}.sdc``

The top's GDS holds the engines' layout and, for each SRAM, only its outline on
the cell boundary layer, since the kit has no SRAM layout.

The constraints of each mode are complete in themselves. The wide and
narrow sign-off modes also read ``*_scan_idle.sdc``, which holds ``scan_en``
low.

Placement and pins
------------------

The block is a 328.5 x 252.7 um rectangle, wider east-west. The converter
pins are on the west edge, the ring pins on the north edge, the time outputs
on the east edge, and the resets and test pins on the south edge outside the
synthesizer keep-out. ``pll_hi`` and ``pll_lo`` enter through the keep-out, a
40 x 35 um area centred on the south edge, which holds no cell, no supply
strap and no signal wire of the block other than those two clocks. The
synthesizer is placed there by the chip, and its two outputs must reach the
pins by mirrored routes of equal length, so that the PPS clock-to-pin delay
matches across modes.

Clocks
------

``pll_hi`` (1227.6 MHz) and ``pll_lo`` (409.2 MHz) come from one VCO, and the
block selects one of them as ``core_clk`` through a glitch-free mux. The
chip drives ``adc_clk`` at a tenth of the selected PLL clock, forwarded with
the converter data, and switches it when ``STATUS`` shows the new source. The
ring clock runs at 50 MHz and the scan clock at 100 MHz. All clocks are
asynchronous to each other, and the block synchronizes every crossing.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Counted from
   * - ``adc_data``
     - valid 0.5 ns to 3.6 ns after ``adc_clk``
     - the ``adc_clk`` pin
   * - ``ring_in_*``, ``ring_out_*``
     - 9 ns input and output delay
     - the mean ``ring_clk`` arrival at the block's registers
   * - ``pps_out``, ``time_out``
     - output delay 40% of the core period
     - the mean ``core_clk`` arrival at the block's registers
   * - scan ports in shift
     - 40% of the scan period
     - the mean ``scan_clk`` arrival
   * - resets
     - asynchronous, held at least 16 cycles of their domain
     -

Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 5 fF.

Power
-----

The top routes signals on M1 to M7 and carries its supply on M7 straps,
which also join the engines' M6 supply pins. The static IR drop limit of 2%
is shared as 1.4% for the top and 0.6% inside each engine, counting 2 mW for
each small SRAM and 5 mW for each 256x256 and the 2048x39.

Test
----

``test_mode`` selects ``scan_clk`` at the root of every clock tree, opens every
clock gate and drives each synchronized reset from its port. The 36 chains
run from ``scan_in[n]`` to ``scan_out[n]``: 0 to 3 in the top and
``4 + 4 * e + n`` for chain ``n`` of engine ``e``. ASAP7's scan flip-flop has
only an inverted output, so a chain's polarity follows from its length and
is listed in ``build/*/scan_chains.txt``.
