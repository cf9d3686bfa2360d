Clock gate branches placed at their registers and balanced after routing
========================================================================

The top of commit 55b7e42 was built in a development folder with the tree
script of this record (``make top-cts``, ``top-route``, ``top-finish``, then
``make targets`` and ``signoff run signoff/mica_bb.toml --only
slack,electrical``), at the fixed layout thread count of four. Branch figures
below that are not from ``make targets`` come from a timing session of the
layout at each stage, with nominal arrivals midway between early and late, as
``make targets`` takes them, and the engines' registers at their clock pin
plus the insertion of the engine's view.

Cause
-----

The loop processor's clock gate stayed by its enable logic, 165 um from the
root in this checkout and 127 um in release 1.2, and took its clock from a
feed buffer at the root over one unbuffered wire. The placement prices that
wire at M5's resistance, where the router puts it on the upper clock layers:
in release 1.2's layout it took 42 ps on the placement and 16 ps extracted,
and in this checkout 68 ps on the placement. At the tree stage the gate's
branch therefore looked like the latest one, and the branch balance padded
the register tree with five delay buffers and the engines with four to meet
it (release 1.2: two and one). Nothing balanced the branches again after
routing, although the tree script said the route stage would. In release
1.2's layout (run 019, as rebuilt for run 023) the gate's 1,345 registers then
came 50.1 ps before the register tree's mean at SS. The SRAM gates' feeds on
the register root, which run 019 blamed, move the register tree before the
branch balance and are measured by it.

On this checkout's own tree the gate's branch was 2.2 ps after the register
tree at the tree stage. ``make top-route`` with the unchanged scripts stopped
at the global route after repair with GRT-0232 (overflow 25,932), so no
routed figure of the old tree exists for this commit. A copy of its route
stage that accepted the overflow found the gate's branch 96.0 ps before the
register tree on the global routes after repair.

Fix
---

* Each clock gate on the register net is found by its cell, placed at the
  centroid of its registers (or at the nearest register where the centroid has
  no row) and fixed there before the trees are built.
* Its feed leaves the root through relay buffers at most 45 um apart, so that
  no long clock wire is left for the placement to misprice. The gate and the
  relays are held from the repairs with the other hand-built clock cells.
* The branch balance prints every branch (register tree, each gate, engines)
  against the register tree before and after padding, and pads SRAMs that
  come more than their lead before the mean register.
* The route stage balances the register tree and the gates again on the
  global routes, after setup repair and before hold repair, to within 25 ps of
  the latest branch, and the SRAMs to their lead. It leaves the engines'
  H-tree alone (attempts below). Padding lifts and restores the hold on the
  nets and cells that it edits.
* ``checks/targets.toml`` sets a goal of 80 ps for the block skew beside the
  limit, which ``make targets`` judges as ``block_skew_goal``.

Attempts
--------

Every attempt started from the same placement, and every route but the old
script's accepted no overflow.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Block skew SS / FF (ps)
     - Gate, engines from the register mean, SS (ps)
     - Setup / hold (ps)
     - Result
   * - old tree script
     - 68.1 / 58.8 at the tree stage
     - +2.2, +22.5 at the tree stage; -96.0, -56.8 on global routes
     - not routed (GRT-0232)
     -
   * - gate left on the register net, one tree through it
     - 258.6 / 154.2 at the tree stage
     - +245.1, +65.5
     - not routed
     - the tree builder does not balance a gated branch, as the closing notes
       of sign-off say
   * - relays, centroid, route balance to the latest branch
     - 65.4 / 52.8 (``make targets``)
     - +32.0, +35.5
     - -20.7 / passed (sign-off ``slack``)
     - global routes priced the register tree about 22 ps late against the
       gate's feed and 38 ps against the engines, so both overshot;
       ``u_engine4/store_data[14]`` to ``u_context.ram_write_data[78]`` failed
   * - as above, to within 25 ps of the latest
     - 62.5 / 50.2 (timing session)
     - +6.8, +12.2
     - -6.6 / +3.1 (the router's timing)
     - the same path still failed
   * - as above, engines left as the tree stage balanced them
     - 73.0 / 57.1 (``make targets``)
     - +6.6, -14.7
     - +20.3 / +2.1 (the router's timing)
     - kept

Result
------

The kept script gives the top of this commit a block skew of 73.0 ps at SS
and 57.1 ps at FF in ``make targets`` (goal 80 ps, limit 100 ps), in both
modes. The gate's registers now sit 6.6 ps after the register tree's mean at
SS and the engines' 14.7 ps before it. The earliest sink is a register of
engine 0 and the latest ``u_chunk_ram2.read_data[8]``, both inside the spread
of the register tree itself, which is what is left of the skew::

    block_skew          73.0 ps   100 ps          PASS    worst at slow, narrow mode
    block_skew_goal     73.0 ps   80 ps           PASS    the tree's own goal, inside the limit; worst at slow, narrow mode
    insertion_pll_hi    649.1 ps  700 ps          PASS    worst at slow, wide mode
    insertion_pll_lo    637.7 ps  700 ps          PASS    worst at slow, narrow mode

The route stage's log shows the second balance::

    core branch before u_loop.u_clock_gate.u_icg: 674.4 ps, -45.8 ps from the register tree
    core branch before engines: 666.3 ps, -53.9 ps from the register tree
    core branch after u_loop.u_clock_gate.u_icg: 703.8 ps, -15.0 ps from the register tree

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 019)
     - This commit, old script
     - This commit, kept script
   * - block skew, SS / FF
     - 99.2 / 76.2 ps
     - 68.1 / 58.8 ps at the tree stage; not routed
     - 73.0 / 57.1 ps
   * - gate's registers from the register mean, SS
     - -50.1 ps
     - -96.0 ps on global routes
     - +6.6 ps
   * - engines' registers from the register mean, SS
     - -17.4 ps
     - -56.8 ps on global routes
     - -14.7 ps
   * - delay buffers ahead of the register tree, engines, gate
     - 2, 1, 0
     - 5, 4, 0
     - 5, 4, 1 (the gate's at the route stage), and 3 relays
   * - insertion from ``pll_hi``, ``pll_lo`` (SS)
     - 548.9, 538.0 ps
     - 653.4 ps at the tree stage
     - 649.1, 637.7 ps
   * - PPS clock to pin apart, SS / FF
     - 10.9 / 4.9 ps
     -
     - 11.4 / 5.1 ps
   * - setup / hold (the router's timing after extraction)
     - +23.1 / +17.6 ps (run 023's build)
     -
     - +20.3 / +2.1 ps

``signoff run signoff/mica_bb.toml --only slack,electrical`` passed both
checks on this layout, with setup +23.3 ps (wide, SS, on the same path from
``u_engine4/store_data[14]``) and hold +7.2 ps (FF, every mode, into
``u_code_ram2``'s write data, an estimate on the SRAM's typical view), against
+30.0 and +16.8 ps for release 1.2::

    PASS  electrical   19 of 19 items passed, 596 s
    PASS  slack        54 of 54 items passed, 597 s

The stages took 4 min for the tree, 7.6 min for routing, 0.9 min for the
finish and 21 s for ``make targets`` at four threads; synthesis, floorplan
and placement took under a minute.

Not checked
-----------

- No whole sign-off, flat timing, hand-off views, power, scan shift,
  four-state or mode-change run was made on this layout, and ``make
  targets-bad`` was not run. The goal's own miss was seen with
  ``checks/targets.py`` on the figures of the third attempt (65.4 ps): with
  ``targets_bad.toml`` every skew row failed, with a goal of 60 ps only
  ``block_skew_goal`` failed (exit 1), and a settings file without the goal
  stopped with a check error (exit 2).
- Global routes price the tree builder's nets later than extraction by about
  22 ps against a gate's feed here (10 ps in release 1.2's layout); the route
  stage's allowance of 25 ps rests on this one layout.
- The register tree's own spread after routing (64 ps at SS, against 18 ps at
  the tree stage) now sets the skew, and its cause was not looked into.
- The SRAMs come 10 ps after the mean register on average after routing, not
  5 ps before it, and hold into them is the tightest of the layout (+7.2 ps,
  from +16.8 ps in release 1.2).
- The insertion is 100 ps above release 1.2's, 51 ps inside the limit, because
  the gate's branch, with its relays and the gate, sets the latest arrival.
- The route stage of the old script failed on this commit, and one attempt of
  the new one (before the SRAM balance at the tree stage) stopped with the
  same GRT-0232 inside setup repair. The kept script routed with 0 markers
  once; its congestion margin is unknown.
- Only one clock gate is on the register net of this commit, so several gates
  were not built.
