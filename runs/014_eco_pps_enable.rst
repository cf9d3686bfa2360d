ECO: PPS enable on the routed top of release 1.0
================================================

Release 1.1 gates ``pps_out`` with ``CONTROL`` bit 5 and reads a new ``ID``.
The change was made as an ECO on the routed top of release 1.0, with the
engines untouched. ``eco/pps_enable.patch`` changes three RTL files
(``register_block``: six ``CONTROL`` bits and the ID; ``mica_bb``: the bit
to the timescale; ``timescale``: two stages that carry the enable from the
cycle of the seconds increment to the crossing flag), and the testbench, the
cases, the unit benches and the four-state bench of release 1.1. ``make``
applies it to a copy of the committed files (``build/mica_bb_eco/tree``), and
``rtl/`` stays as released.

The ECO stage (``flow/eco_cones.tcl``, ``flow/eco_top.tcl``) ran as follows,
in under three minutes at four threads.

1. The patched RTL was synthesized as the release was: 39,132 cells with
   8,893 registers, against 38,944 and 8,890 for release 1.0.
2. The fan-in cones of the nine changed registers were read from that
   netlist: 300 gates and 3 new registers, ending at 305 outputs of registers,
   macros and one RTL-instantiated cell (the core reset bypass).
3. The cones were copied into the release's ``final.def`` database under the
   prefix ``eco_pps_enable_``, joined to the release's nets by register,
   macro and cell names, and the changed registers' D pins moved to them. The
   release's old cones (722 cells) were swept of every cell that no longer
   drove a load.
4. Each new register is the scan twin of its flip-flop, clocked from the
   clock leaf of a register of the core tree beside it and inserted into that
   register's chain just ahead of it: ``CONTROL`` bit 5 ahead of bit 4 (chain
   1), both enable stages ahead of ``second_crossed`` (chain 3). Every chain
   still ends on the main tree.
5. Every release cell was locked and marked do-not-touch, and every release
   net that the edits did not touch was marked do-not-touch, so that the
   detailed placer and the repairs worked on new cells and on nets that gained
   a pin. After global routing of the touched nets, ``repair_design``,
   ``repair_timing`` (setup, then hold) ran on global-route parasitics as the
   release's route stage did, then ``detailed_placement``, incremental global
   routing and ``detailed_route``. The release's finish stage filled the rows
   and wrote the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - cells added, removed, resized, moved (``frozen``)
     -
     - 848, 225, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 2,081
   * - router markers
     - 0
     - 0
   * - setup, every mode, SS, sign-off
     - +54.0 ps (run 012)
     - +40.7 ps (run 015)
   * - hold, every mode, FF, sign-off
     - +16.9 ps (run 012)
     - +16.9 ps (run 015)
   * - setup, SS, wide, flow report
     - +44.95 ps
     - +34.53 ps
   * - hold, FF, flow report
     - +18.24 ps
     - +18.22 ps
   * - ``pps_out`` clock to pin, SS, wide and narrow
     - 878.4, 880.5 ps (2.1 apart)
     - 880.4, 882.5 ps (2.1 apart)
   * - ``pps_out`` clock to pin, FF, wide and narrow
     - 517.3, 517.6 ps (0.4 apart)
     - 518.4, 518.7 ps (0.4 apart)
   * - standard-cell area
     - 57,555 um2
     - 57,609 um2

Of the 848 added cells, 303 are the cones and 545 are buffers from the
repairs. The cones read registers spread over the whole top (the read data of
the code memories, the epoch registers, the timescale), and their new gates
could only go where the locked release left free sites, so long wires took
about two buffers a cone cell, against 0.7 a cell in the release's own flow.
The 225 removed cells are the old cones' gates and the repair buffers that
drove only them; no release cell moved or changed size. The removed cells and
the three new registers are the ``[frozen]`` exceptions of
``signoff/mica_bb_eco.toml``, and its goals were set from the patch's cones
before the final layout (three cells a cone cell, the old cones' 722 cells,
twice the patch's nets and buffers).

The directed mode-change test passed on the 1.1 RTL (``make
eco-mode-change``) and on the ECO's routed netlist with the engine's
(``make eco-mode-change-netlist``, netlist MD5 ``c8946cae``, 21 minutes in
the simulator at four threads without delays), both with the figures of run
007: ``time_out`` spread by 1.164 ns to narrow and 0.233 ns to wide, 128 of
128 channels locked, and 3,378 of 3,378 context reads equal to a state of the
model, 0 errors.

.. image:: img/mica_bb_eco.png
   :width: 600

The picture shows only the ECO's cells and their wires: the new logic sits
above the register block at the north edge, and its wires reach down to the
code memories' read registers and the timescale.

What failed on the way
----------------------

- The sign-off command's ``frozen`` check could not read the router's
  database (a newer schema), so ``[frozen]`` starts from the release's DEF.
- The first cone set had four registers. ``equiv`` then failed on response
  data bits 3, 4 and 6: the new synthesis resolves the target codes that the
  RTL never sets (6 and 7) differently for them, and the proof compares next
  states from every state. Their cones were added.
- The first repairs ran on placement parasitics and found 47 release paths
  failing that pass on routed wires. They inserted 141 buffers and 82 hold
  buffers on release paths. The repairs now run on global-route parasitics
  with the untouched release nets held.
- A cone through the core reset reached the ``test_mode`` port. Cells that the
  RTL instantiates keep their names in the layout, so a cone now ends at them.
- The first RTL read the enable two cycles after the seconds increment, one
  cycle before the crossing flag. No port shows the difference, since a
  ``CONTROL`` write has no stated latency, but the interface places the
  decision in the increment cycle. The timescale unit bench now pins that
  cycle (a pulse with the enable set only in that cycle, none with it set in
  every other cycle), failed on the first RTL and passes on the second, which
  carries the enable in two stages.
- The clock-tree part of ``[frozen]`` counts each new register as a change of
  the tree, so the three are listed with the removed cells.
