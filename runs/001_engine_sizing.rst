Engine sizing
=============

The engine was synthesized at every ``TAPS`` from 3 to 7 to choose the value
that brings it nearest the planned 22,000 cells. Synthesis used the slow-corner
LVT, RVT and SLVT libraries at 814.6 ps, with the synthesis tool's own layout
estimate for slack.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flip-flops
     - Slack (ps)
   * - 3
     - 7,266
     - 1,579
     - 0
   * - 4
     - 8,391
     - 1,757
     - +1
   * - 5
     - 9,558
     - 1,934
     - +4
   * - 7
     - 11,615
     - 2,229
     - +7

These counts are for the window rule of the first engine RTL, except the
``TAPS`` 7 row, which is for the final rule (11,886 cells before).

Every ``TAPS`` falls well short of 22,000, so ``TAPS`` is set to 7, the
largest accepted value and the nearest to the plan. The millisecond-sum memory
then holds seven 256x64 SRAMs, so the block has 17 SRAMs rather than 15, and
the floorplan uses the room the plan kept for two more. The planned size of an
engine is corrected in the specification to the measured count. No logic was
added to approach the estimate, and no unit was reduced.

The worst path at every ``TAPS`` is a tap accumulator's 32-bit add loop.
