ECO pps_once: the PPS fix and the block skew on release 1.2's routed top
=========================================================================

The ECO stage took release 1.2's routed top (run 019's layout, rebuilt by
checksum) to release 1.3 in one route stage of about ten minutes at four
threads, in a development build. It ran six times while the clock step was
found, and once more for the RTL change of the last section. The figures
below are those of the development build at commit b398c2d; the release run
(run 023) gives the final ones.

Functional ECO
--------------

1. The patched RTL was synthesized as the release was. Its fan-in cones of
   the eight changed registers (``pps_out``, the three bits of
   ``pps_remaining``, the new ``second_held`` and ``correction_carry_before``
   bits, and ``response_data[0]``, which reads the new ``ID``) hold 260 gates
   and the three new registers, ending at 181 outputs of registers, macros
   and cells of the RTL. Release 1.1's ECO had 303 cone cells.
2. The cones were copied into the release's database under the prefix
   ``eco_pps_once_`` and the release's old cones (314 cells) swept of every
   cell left without a load: 47 cells went. The new registers joined the
   chains of ``second_crossed``, ``pps_remaining[0]`` and
   ``pps_remaining[1]``.
3. With every release cell locked and every untouched net held, the repairs
   ran on global-route parasitics, then the router, and then, new in this
   release, a last setup repair of the new cells on extracted parasitics and
   a second routing of the touched nets.

.. list-table::
   :header-rows: 1

   * - Figure (``frozen``, development build at b398c2d)
     - Release 1.1's ECO (run 014)
     - This ECO
   * - cone cells
     - 303
     - 263
   * - cells added, of which buffers
     - 848, 545
     - 498, 235
   * - buffers a cone cell
     - 1.8
     - 0.9
   * - cells removed, moved, resized
     - 225, 0, 0
     - 47, 0, 0
   * - nets rerouted
     - 2,081
     - 1,099
   * - router markers
     - 0
     - 0

Of the 235 buffers, 207 are slew buffers and 8 length buffers of the first
repair, on long wires from the cones' gates to the registers they read
across the top, and 20 are the setup repair's. ``make ECO=pps_once
eco-buffers`` lists each with the worst setup and hold path through it
(``build/mica_bb_eco/buffers.txt``). The picture below shows only the ECO's
cells and wires: the new logic sits at the north edge by the timescale and
the register block, with wires down to the pll_lo enable's synchronizer by
the keep-out and across to the read data of the code memories.

.. image:: img/mica_bb_eco_1_3.png
   :width: 600

Clock step for the block skew
-----------------------------

Run 019 put the block skew's rise on the SRAM gates' feeds, which load the
register tree's root buffer. The clock-expanded paths of the development
build showed more: the block's earliest sinks are the 1,345 registers behind
the loop processor's clock gate (mean 492.4 ps at SS with run 019's
parasitics, 52.4 ps before the register tree's), whose feed buffer comes
from the trunk, and the latest are the registers under one second-level
buffer of the register tree, a ``BUFx8`` 73 um from the root
(``clkbuf_2_0_0__10865_``, 89.6 ps with its wire against 73.4 ps for a
``BUFx12f`` neighbour), and the SRAM ``u_code_ram0``, which the tree step
left 37 ps after the mean register. Each attempt below is a script of the
route stage (``flow/eco_core_skew.tcl``, and before it
``flow/eco_memory_branch.tcl`` at commit 48229f8), judged by ``make targets``
and the sign-off command's ``slack`` check on the ECO's top.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Block skew, SS / FF (ps)
     - Setup / hold, sign-off (ps)
     - Result
   * - release 1.2 (run 019)
     - 99.2 / 76.2
     - +30.0 / +16.8
     -
   * - 1: SRAM feeds on a branch buffer of their own beside the root
     - 98.9 / 76.5
     - not run; -44.7 at global route against -13.9 for the release
     - the root's lighter load made the whole register tree 4 to 15 ps
       earlier, and ``u_code_ram0`` stayed the latest sink at 549 ps
   * - 2: 1, and the latest second-level buffer replaced by one of the root's
       size
     - 99.1 / 76.8
     - not run
     - registers alone 81.2 ps; ``u_code_ram0`` still the latest sink
   * - 3: 2, and ``u_code_ram0``'s feed past its delay buffer
     - 80.0 / 68.0
     - +5.8 / -16.3
     - 59 hold misses into ``u_history_ram``, whose clock the branch had
       moved
   * - 4: the loop gate's delay buffer and ``u_code_ram0``'s feed past its
       delay buffer
     - 118.2 / 112.3
     - not run
     - the router took the root's net, whose pins changed, as a new net, and
       the register tree came 48 ps later
   * - 5: the loop gate's delay buffer alone
     - 71.7 / 66.3
     - -4.0 / +16.8
     - one setup miss on a new cone path, below
   * - 6: 5, with the last repair on extracted wires
     - 71.7 / 66.3 (development build)
     - +2.6 / +16.8
     - kept

The kept step leaves the register tree's nets as routed and puts one
``BUFx4`` between the loop processor's gate and its feed buffer, about 25 ps
at SS and 15 ps at FF. One buffer is the most that the paths into the loop
processor's registers allow: their worst hold in release 1.2 was 21.9 ps at
FF, against 22.1 ps for the paths out of it and 61.5 ps and 34.3 ps of setup
at SS (a timing session of the project's own on run 019's layout). The
block's earliest sinks are then an engine's registers (477.3 ps at SS, wide
mode) and the latest ``g_sum[4].u_sum_ram.read_data[13]`` (549.0 ps), as in
release 1.2. Engine skew, insertion and the PPS clock-to-pin match are
unchanged.

Last setup misses
-----------------

Attempt 5 missed setup by 4.0 ps on one path (wide mode, SS)::

    fail setup/wide/SS: -0.004025 ns (at least 0), u_clock_reset.u_glitch_free_mux.u_lo_sync.stage[1]$_DFF_N_/QN to u_timescale.pps_remaining[0]$_SDFFE_PP0P_/D

The path is new logic: the pll_lo enable, launched on a falling edge of
``pll_lo`` within a maximum delay of one core period, runs through five slew
buffers to the timescale and then through the pulse decision to the pulse
counter. The global-route repair had not touched it, because the release's
own paths (-43.8 ps on global-route estimates, +30 ps at sign-off) set its
worst end. Letting the enable pick between two finished decisions in the RTL
left the netlist unchanged, since synthesis shares the carry selection. The
route stage now repairs the new cells once more on extracted parasitics
(worst -11.3 ps in the router's timing before, -4.4 ps after, with 16 cells
resized), and the sign-off command then found +2.6 ps.

Both pulse decisions kept
-------------------------

The first release run (run 022, commit 56ea5a2) signed the top off with
+2.6 ps, but the project's flat timing found the same path 0.24 ps short on
the flow's parasitics. Commit ad62279 marks both decisions ``(* keep *)`` in
the RTL, so that synthesis leaves the enable's selection last. The cones grow
to 352 gates and the three registers (355 cells), and in a development build
the route stage found +21.8 ps on extracted wires before its last repair and
+23.1 ps after it, with 570 cells added. Flat timing then passed at +24.5 ps
(top, wide, SS), on a release path.

What was not done
-----------------

- The tree script of this checkout is unchanged; the integration notes say
  how the ECO's tree differs from what it builds.
- The SRAM branch that run 019 proposed was tried (attempts 1 to 3) and
  dropped, since it moved the register tree and cost setup and hold.
