Clock gating of the top
=======================

The top's registers were gated by function in three steps, each planned from
release 1.3's roll-up of idle power by unit (run 023) and written into the
specification (Clock gating of the top) before the RTL, which a review of
the plan preceded (design review rows 21 to 25). A development build of the
whole gated top, at the commit of the layout changes below (c880545), was laid
out at the fixed thread count of four, with the engine of release 1.3
(``make top-finish``, ``make targets``, ``make power``, ``make flat-timing``,
``make scan-shift``, ``make four-state`` and ``signoff run
signoff/mica_bb.toml --only slack,electrical,clocks``).

Release 1.3's roll-up put 12.1 mW of the 25.1 mW of idle logic power in the
top's own registers, which drew the same with or without traffic, and 5.4 mW
in the tree builder's clock buffers. The engines' 5.5 mW and the SRAMs' 2.2 mW
of leakage do not change. The steps took the units in the order of their
share:

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Units
     - Reason from release 1.3's idle roll-up
     - Gates, registers
   * - memory units
     - sum, code, context and history units and their SRAM wrappers' read
       data
     - 4.2 mW, of which 1.26 mW in the code wrappers' 768 read-data
       registers that loaded every cycle
     - 18, 2,605
   * - chunk path
     - pass scheduler, chunk control, replay tree, chunk buffers' read data
     - 3.0 mW, of which 2.25 mW in the scheduler, whose turnaround registers
       (1,227) work 46 cycles of each 576-cycle slot
     - 11, 1,948
   * - control
     - register block, timescale, mode controller, converter FIFO, capture,
       rate monitor
     - 3.4 mW, of which 1.41 mW in the register block's settings, which
       change only on a ring write
     - 9, 1,976

The sign-off command's power check does not measure a database before
routing (``extraction found no routed net`` on the clock-tree stage's DEF of
release 1.2), so no step was judged at the clock-tree stage. The three steps
were laid out together and the gain of each is read from the roll-up of the
routed build by unit, against release 1.3's. No build of a single step was
laid out.

Power
-----

``make power`` on the development build, TT, same cases and windows as
release 1.3. Logic power is the top's power less the SRAMs' fixed 46 mW.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Release 1.3, top
     - Gated top
     - Logic power, 1.3 to gated
     - Goal, top
   * - wide
     - 124.23 mW
     - 111.78 mW
     - 78.23 to 65.78 mW (84.1%)
     - 121.88 mW
   * - narrow
     - 74.51 mW
     - 70.28 mW
     - 28.51 to 24.28 mW (85.2%)
     - 73.65 mW
   * - idle
     - 71.09 mW
     - 59.14 mW
     - 25.09 to 13.14 mW (52.4%)
     - 61.05 mW

.. list-table:: Idle power by unit (mW), release 1.3 and the gated top
   :header-rows: 1

   * - Step
     - Unit
     - 1.3
     - Gated
   * - memory units
     - code wrappers, ``u_sums``, ``u_code``, sum wrappers, ``u_context``,
       context wrappers, ``u_history``, history wrapper
     - 4.24
     - 0.14
   * - chunk path
     - ``u_scheduler``, ``u_chunk``, chunk wrappers, ``u_replay``
     - 3.04
     - 0.02
   * - control
     - ``u_registers``, ``u_timescale``, ``u_adc_fifo``, ``u_mode``,
       ``u_rate_monitor``
     - 3.19
     - 0.79
   * - clock trees
     - the tree builder's buffers
     - 5.41
     - 1.06
   * - clock trees
     - the hand-built trunk, branches, gate feeds, relays and delay buffers
     - 0.52
     - 2.41

The three steps saved 4.10, 3.02 and 2.40 mW idle, and the clock trees 2.47
mW net: the trees below the closed gates stop (4.36 mW), while the 35 gate
feeds with their 58 relays and 204 delay buffers, which run above the gates,
add 1.89 mW. In wide traffic the steps saved 3.81 (memory units), 2.55 (chunk
path) and 2.37 mW (control), the trees 1.90 mW net and the repair buffers
1.47 mW, since the registers behind closed gates no longer toggle their
loads. The timescale keeps 0.53 mW for its count and PPS pipeline, which run
every cycle. The engines' figure moved by 0.18 mW in wide traffic, because
their replay word now holds between passes.

Clock power by kind, as the sign-off command reports it (idle, 1.3 to gated):
clock 6.01 to 3.56 mW, sequential 10.91 to 1.36 mW.

Layout
------

The first route of the gated top stopped making progress: repair on the
global routes, in the session that had made them, inserted 148,087 buffers in
111,273 nets over 20 minutes and filled the rows (``Room is short``). The
same repair on the stored global routes, read into a session of its own,
inserted 9,133. Twice in a row the routing session ran away and the stored
routes did not, so the route stage now runs the global route in one session
and the repair and detailed route in another.

The next build met every target but utilization: the top's cells reached
57.1% of the core against the band's 57%, because hold repair put in 16,391
buffers against release 1.3's 6,424. Most ended at scan inputs of gated
registers (586 chain ends in the loop processor, 576 in the scheduler, 310 in
the register block), where the chains, stitched by location, ran back and
forth between gated subtrees, whose arrivals the branch balance leaves up to
25 ps apart. The top's chains now keep the flops of each gate together within
each half band. Hold endpoints at the tree stage fell from 4,409 to 2,651 and
hold buffers to 8,061.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 023)
     - Gated, chains by location
     - Gated, chains by gate
   * - hold buffers
     - 6,424
     - 16,391
     - 8,061
   * - top utilization
     - 55.9%
     - 57.1% (fail)
     - 56.1%
   * - block skew, SS / FF
     - 72.0 / 66.3 ps
     - 56.6 ps (SS)
     - 52.7 / 36.7 ps
   * - insertion, pll_hi / pll_lo
     - 549.0 / 538.1 ps
     - 588.7 / 594.4 ps
     - 584.1 / 589.8 ps
   * - SLVT share, top
     - 15.8%
     - 15.6%
     - 16.7%

On the last build the sign-off command's slack, electrical and clocks checks
passed: setup +4.1 ps (wide, SS, ``u_timescale.base[3]`` to
``u_timescale.segment_low[31]``), hold +15.0 ps. ``make flat-timing`` passed
with +0.16 ps of setup on the same timescale path and +1.4 ps of hold in
shift at FF. The scan shift and the four-state runs passed. The clock gates
with their feeds, and the clock tree, are in ``img/mica_bb_1_4_clock_gates.png``
and ``img/mica_bb_1_4_clock_tree.png`` (release build, run 027).

Not run here: the whole sign-off, the views checks and the mode-change test,
which run 027 made. No capture pattern tests a gate's enable (design review
row 23).
