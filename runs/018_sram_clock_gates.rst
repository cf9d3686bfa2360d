Release 1.2: SRAM clock gates
=============================

Cause
-----

On sustained wide traffic the 17 SRAMs drew 56.1 mW of release 1.1's 129.9 mW
of logic power (run 016), the fixed 46 mW of the specification aside. Each
SRAM view charges 1.345 pJ at each edge of its clock pin whatever its chip
enable does, and every clock pin took ``core_clk`` ungated, while the chip
enables are high only in the cycles of an access (the chunk buffer being
replayed in 4,096 of every 10,240 cycles, the others in turnarounds and in
the loop processor's epoch work). Idle, with capture stopped, drew 127.2 mW
for the same reason.

Change
------

Each SRAM wrapper clocks its macro through the project's clock gate, enabled
by the macro's chip enable, with ``test_mode`` as the test enable (commit
3fd7838). The plan was reviewed before the RTL (Mica-BB design review, rows
17 to 20). Following row 17, each gate drives its SRAM's clock pin through a
``BUFx12f`` at the pin, since an ``ICGx1`` alone gives 357 ps of slew into the
pin's 25 fF at SS. The tree script finds each gate whose output reaches an
SRAM, keeps it off the tree while the tree is built and then hangs it on the
register tree, searching for a feed that clocks the SRAM 5 ps ahead of the
mean register (48c8630, 7af7cab).

Development build
-----------------

The top was built with these changes in a development folder and timed with
``signoff run signoff/mica_bb.toml --only slack,corners,electrical,parasitics,clocks``.
The first build, before the pass scheduler fix below, stopped at global
route (``GRT-0232``, an overflow of 24,033 tracks left after the repairs, in
the channels beside the sum memories), after setup repair at global route
had ended at -74 ps on ``u_scheduler.load_data``. A build of release 1.2's
RTL without the gates read -25.7 ps there. The path ran from
``u_scheduler.beat_quadrature`` through 230 ps of fanout buffers to the 224
half selects of the sum beat and then across the die to the engines' load
registers. With one copy of the half and zero selects a sum memory (fcc7711
in the pass scheduler, each copy driving 32 selects), setup repair at global
route closed at +12.9 ps, the route finished with no overflow and no router
marker, and sign-off timing passed every item:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 015)
     - Development build with the gates
   * - setup, wide, SS
     - +40.7 ps
     - +30.0 ps (first given here as +69.6 ps; see Correction)
   * - hold, every mode, FF
     - +16.9 ps
     - +16.8 ps in every mode (first given here as +16.8 ps in shift and
       +19.4 ps in wide and narrow mode)
   * - worst SRAM chip-enable path, wide, SS
     - +140.8 ps (``u_chunk_ram2``, ``ce_in``)
     - +154.2 ps (``u_chunk_ram0``, gate enable); +184.4 ps at ``ce_in``

Correction (run 019): the setup figure of +69.6 ps and the hold figure of
+19.4 ps were read from the first path of the timing reports, which list the
path-delay group first, and not from the worst path. The release run, whose
top has the same layout, gives +30.0 ps of setup in wide mode (from engine
3's ``store_data`` output to ``u_context.ram_write_data[74]``) and +16.8 ps of
hold in every mode, and the same ``--only`` run of the sign-off command on
that build reads the same +30.0 ps, with the path-delay group's +69.6 ps
listed first. Release 1.1's +40.7 ps is the sign-off command's own figure.

The gate's enable is timed at the gate's clock pin, which the SRAM's clock
trails by the gate and its buffer; the worst enable path still keeps
154.2 ps at SS. The SRAMs' clock pins came out between 11.0 ps after and
16.5 ps before the mean register at the tree stage, against 7.9 ps after to
19.5 ps before in release 1.0, since the search moves the feed a whole tree
level at a time.

Power
-----

``make power-wide power-narrow`` on the development build (engine and top,
``--only power`` with the window of each traffic), at TT, in mW:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Release 1.1 top (run 016)
     - With the gates
     - Logic power, 1.1 and with the gates
     - Goal
   * - wide
     - 175.90
     - 124.19
     - 129.90 and 78.19 (60.2%)
     - at most 149.92
   * - narrow
     - 91.73
     - 74.49
     - 45.73 and 28.49 (62.3%)
     - at most 82.58

The SRAMs' own power in wide mode fell from 56.15 mW to 4.27 mW. The engines
(6.32 mW each, 50.6 mW in all) are unchanged and are now 40.7% of the top's
power. Each run failed only in ``goals``, on the pending row that held the
power goals open (``nothing fails under the pending row``); the row was
removed (4f7114b). Idle was not measured on this build.

Not run
-------

The development build had no whole sign-off, scan, four-state, mode-change or
static drop run; the release run of release 1.2 runs them all.
