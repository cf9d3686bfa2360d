Chain ends and a fixed thread count
===================================

Until run 006 the scan stitch closed each chain with the flops of another
clock tree, so that the only shift path between trees left the main tree.
A chain that ended on the ring, converter or ``pll_hi`` tree drove a
``scan_out`` port, which the functional modes time on ``core_clk``, and the
crossing list named the chain-end registers of one placement
(``u_clock_reset.u_pll_hi_reset_sync.u_sync.stage[1]``,
``u_ring.out_data[12]``, ``u_capture.start_count[45]``, and every engine's
``scan_out``). The engine listed every register into ``scan_out``. Any
placement change could move a chain end and fail ``crossings``.

Chain order
-----------

Every chain now ends on the main tree, so ``scan_out`` carries ``core_clk``
data in every mode and neither level lists a chain end. Four builds led
there, each stopped at the stage that showed the fault:

.. list-table::
   :header-rows: 1

   * - Commit
     - Order
     - What failed
     - Fix
   * - 52d04d9
     - other trees open the chain, falling-edge trees first
     - engine clock tree: ``u_ring_node.payload[56]`` (ring) into
       ``u_ring_node.u_handshake.held_data[41]/SI`` (core) had no bound in
       the functional modes; repair left setup at -30.0 ps and shift hold at
       -120.4 ps
     - the engine's core-register scan pins take one core period from
       ``ring_clk`` and no hold check, as the ring-register scan pins do
       from ``core_clk`` (ab2b150)
   * - ab2b150
     - as above
     - top placement: ``u_clock_reset.u_glitch_free_mux.dead_time[2]``
       (``pll_hi``, falling) into ``u_ring_exit.out_data[12]/SI`` (ring),
       -670.7 ps; one chain held two trees besides the main one
     - each tree, with both its edges, takes a chain of its own, largest
       first, and the stitch stops when there are more trees than chains
       (00b9465)
   * - 00b9465
     - as above, one tree a chain
     - top clock tree: ``scan_in[3]`` into ``u_capture.last_count[46]/SI``
       (converter), -343.7 ps, since the scan input's budget counts from the
       core tree's mean arrival; after routing, ``crossings`` found
       ``scan_in[32]`` (``core_clk``) meeting ``u_engine7.scan_in[0]``, which
       the engine's view times on ``ring_clk`` (8 crossings in each
       functional mode)
     - converter scan pins take the two-period bound of the PLL scan pins
       (aafc38a); another tree's rising-edge flops join the chain where the
       band passes nearest to them, so every engine chain begins and ends on
       ``core_clk`` (88d8fc3)
   * - 88d8fc3
     - falling-edge trees lead, rising-edge trees inside the chain
     - nothing: ``crossings`` passes at both levels with no chain end listed
     -

In the chain lists of 88d8fc3, engine chain 0 runs core, ring (144 flops),
core, and the top's four chains each hold one other tree: ``pll_lo``
(falling, leading), ``pll_hi`` (falling, leading, and rising inside), the ring
tree and the converter tree. The layout of 88d8fc3 routed with no router
marker, and ``signoff run --only crossings`` passed on it::

    PASS  crossings    20 of 20 items passed       (mica_bb)

The crossing entries that named chain ends are gone from both levels' sign-off
configurations, and no other entry names a register that placement chooses.
The engine passed ``crossings`` (12 of 12) and ``slack`` (45 of 45, setup
+33.2 ps, hold +11.5 ps) on the same build. ``make scan-shift`` shifted all
40 chains with the lengths and inversions of the new lists, ``make targets``
passed, and ``make flat-timing`` passed in every mode at both corners, with
the worst setup at +27.5 ps (wide, slow) and the worst hold at +1.8 ps
(shift, fast, ``u_engine4/u_ring_node.payload[22]``).

Thread count
------------

Synthesis and every layout stage now run at ``LAYOUT_THREADS`` (4), fixed in
the Makefile, and every stage's stamp holds it, so that a rebuild at another
count cannot pass for the same layout.
