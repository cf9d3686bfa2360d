Integration notes
=================

These notes are for the chip that instantiates ``mica_bb``. The ports and
registers are in the Mica-BB interface description, and the function in the
Mica-BB specification.

Views
-----

``make views`` builds every view from the repository into ``build/``, one
corner per session. The views of each release come from the run named in the
README's release section, at the commit it gives. Those of release 1.4 are
written from the top in ``build/mica_bb/`` by ``make views``, those of release
1.3 from the ECO's top in ``build/mica_bb_eco/`` by ``make views ECO=pps_once``
at commit ad62279. Two builds of one commit give the
same views byte for byte (run 017), except the order of some lines in the
top's constraints: in two builds of release 1.2 (run 019), three of the top's
nine constraint files listed the SRAMs' ``set_timing_derate -cell_delay``
lines in another order, since ``write_sdc`` writes the library cells of one
derate in no fixed order. Sorted, the files are equal, and every other view
of both levels, the top's Liberty and LEF included, is equal byte for byte.
The Liberty views are
written from copies of each mode's constraints without ``set_driving_cell``,
because the timing model would otherwise count the driver into every arc. The
SRAMs have typical views only, so the top's slow and fast views are estimates
where a path meets an SRAM.

.. list-table::
   :header-rows: 1

   * - View
     - Engine (``build/corr_engine/``)
     - Top (``build/mica_bb/``)
   * - routed database, DEF
     - ``final.odb``, ``final.def``
     - ``final.odb``, ``final.def``
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the engines' layout and the SRAMs' outlines
   * - netlist
     - ``final.v``
     - ``final.v``
   * - SPEF, one for each corner
     - ``views/{slow,typical,fast}.spef``
     - ``views/{slow,typical,fast}.spef``
   * - LEF abstract
     - ``corr_engine.lef``
     - ``mica_bb.lef``
   * - Liberty, SS, TT and FF
     - ``corr_engine_{slow,typical,fast}.lib``, for every mode
     - ``mica_bb_{wide,narrow,shift}_{slow,typical,fast}.lib``
   * - constraints, one file a mode and corner
     - ``views/corr_engine_{wide,narrow,shift}_{slow,typical,fast}.sdc``
     - ``views/mica_bb_{wide,narrow,shift}_{slow,typical,fast}.sdc``

The routed databases are the router's own format. The DEF, with the kit's
LEF, carries the same layout for other tools. The SPEF files of the three
corners are extracted with the same rules, since the kit gives one set, and
so are equal; each corner's timing comes from its Liberty.

The engine has one Liberty view for each corner. Its wide and narrow modes
differ only in the core period and its setup uncertainty, which a timing model
does not hold, and its view, written with ``scan_en`` free, has the shift arcs
as well. The top's modes differ in where the core clock comes from
(``pll_hi`` in wide mode, ``pll_lo`` in narrow mode, ``scan_clk`` in shift), so
it has a view for each mode. ``make views-read`` reads the LEF and Liberty
of both levels back in the router with each mode's hand-off constraints
(Mica-BB verification plan, Hand-off views read back). The SPEF is read only
by the check of the constraints below.

Constraints
-----------

Each mode's constraints are handed over as one file a corner, for the modes
wide, narrow and shift at the slow, typical and fast corners. A file stands
alone: it sources nothing and names no other file. The files of the wide and
narrow modes include the scan-idle constraints (``scan_en`` held low and the
bounds on the scan pins of the PLL and converter domains), so one file is read
for each mode and corner. Clocks are set propagated, as for a routed block,
and every input is driven by ``BUFx4_ASAP7_75t_R`` as in the project's
constraints.

The project's constraints count each port budget from the mean clock arrival
at the block's registers. A procedure of the sign-off installation resolves that
arrival in the timing session, as the clock pin of the register nearest the
mean, and that register differs between corners. The hand-off files hold the
resolved form: every port delay that counts from the mean arrival carries
``-reference_pin`` with that clock pin. Each file is written by ``write_sdc``
in an openroad session that reads the final netlist, the corner's SPEF and
the mode's constraints as sign-off lists them (``flow/handoff_sdc.tcl``). The
files of one mode differ only in their reference pins and the order of a few
lines. The reference pins
name registers of the final netlist, so a changed database needs its own
files. ``TOP_VIEW_DIR`` points the views rules at another top database.

The Liberty views are written in sessions of their own, in the router's
timer, where the procedure picks the reference register by another rule and
without driving cells. Files written from those sessions moved port slacks by
up to 6.7 ps in shift mode against the project's constraints, which is why
the hand-off files come from separate sessions (run 013).

``make views-sdc`` shows that each file times the block as the project's
constraints do. For each level, mode and corner it reads the final netlist and
the corner's SPEF in two openroad sessions, one under the constraints that
sign-off lists for the mode and one under the hand-off file. It then compares
the clocks, the worst setup and hold slack of every path group and of every
endpoint, which must agree within 0.01 ps, and the unconstrained endpoints,
and it fails on a line that sources or names another file. On the views of
the release 1.0 databases all 18 files passed with no difference at any
endpoint (run 013):

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Endpoint slacks compared at each corner
     - Largest difference
   * - ``mica_bb``
     - wide, narrow
     - 40,660
     - 0.0000 ps
   * - ``mica_bb``
     - shift
     - 34,902
     - 0.0000 ps
   * - ``corr_engine``
     - wide, narrow
     - 9,546
     - 0.0000 ps
   * - ``corr_engine``
     - shift
     - 2,628
     - 0.0000 ps

``make views-sdc-bad`` gives it two copies of the top's wide-mode slow file,
one without the setup output delay of ``pps_out`` and one with ``ring_clk``
at 19 ns, and both fail the comparison. The check does not use sign-off's own
extraction, so the figures above show that the files time as the project's
constraints do on the views' SPEF, not that sign-off would pick the same
reference pins from its parasitics.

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

Each PLL pin meets a buffer in the row just north of the keep-out, and the two
legs run in mirrored places to the mux, so that the chip sees the same load
and the same delay on both. From the mux one trunk runs north on the die's
axis to an H-tree that reaches the eight engines' clock pins, to the tree of
the top's own registers and to a feed for each of the top's clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - insertion from ``pll_hi`` to the latest register, slow corner
     - 700 ps
     - 602.6 ps (run 030)
   * - insertion from ``pll_lo`` to the latest register, slow corner
     - 700 ps
     - 608.7 ps (run 030)
   * - ``core_clk`` skew across the block, registers of the top and engines
     - 100 ps
     - 83.8 ps at SS, 63.9 ps at FF (run 030)
   * - PPS clock to pin, wide against narrow
     - 20 ps at each corner
     - 6.1 ps at SS, 1.9 ps at FF (run 030)

The chip balances its own registers that talk to the block against these
insertion figures. Only ``adc_clk`` is timed against its pin.

Port timing
-----------

The port budgets that the top was closed to are below. The chip must meet
the rest of each period outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Counted from
     - The chip must meet
   * - ``adc_data``
     - captured when valid from 0.5 ns to 3.6 ns after ``adc_clk``
     - the ``adc_clk`` pin
     - data valid in that window at the pins, with ``adc_clk`` forwarded
       beside the data
   * - ``ring_in_*``
     - 9 ns input delay
     - the mean ``ring_clk`` arrival at the block's registers
     - the rest of the 20 ns period from the chip's ring register to the pin
   * - ``ring_out_*``
     - 9 ns output delay
     - the mean ``ring_clk`` arrival at the block's registers
     - the rest of the period from the pin to the chip's ring register
   * - ``pps_out``, ``time_out``
     - output delay 40% of the core period
     - the mean ``core_clk`` arrival at the block's registers
     - 60% of the core period from the pin to the time-stamping unit's
       register, counted from the same arrival
   * - scan ports in shift
     - 40% of the scan period
     - the mean ``scan_clk`` arrival
     - the rest of the 10 ns period on the tester's side
   * - resets
     - asynchronous assertion, synchronized release
     - each reset's own domain
     - each reset held for at least 16 cycles of its domain

Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 5 fF.

Flat timing
-----------

``make flat-timing`` times the top with its eight engines in one session for
each mode at SS and FF, and the engine alone beside it. The engine's netlist
stays a module, so that each copy takes its own parasitics. The top's SPEF
covers the top's nets, those that reach the engine pins included, and the
engine's SPEF is read for each copy with ``read_spef -path``. Both are the
flow's extraction, and the SRAMs take their typical views at both corners.
Release 1.2 gives the following (run 019):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
   * - wide
     - +26.3 ps
     - +13.2 ps
   * - narrow
     - +57.2 ps
     - +13.2 ps
   * - shift
     - +198.0 ps
     - +7.4 ps

Release 1.3's top, the ECO's, gives +24.5 ps of setup in wide mode (worst at
``u_timescale.lead_correction[21]``), +57.2 ps in narrow mode and +196.4 ps in
shift mode at SS, and +13.2 ps of hold in wide and narrow mode and +7.5 ps in
shift mode at FF (run 023). Its sessions
report 505 drivers without parasitics: the 503 of release 1.2 and the sum
outputs of two full adders of the ECO's new logic (``eco_pps_once_43829``
and ``eco_pps_once_43830``), whose carries alone are used, listed in a
session with the run's inputs as above. Neither has a load.

In release 1.2, the worst setup path ends at the top's ``u_adc_fifo.word_data[18]``, and the
worst inside an engine copy keeps +27.6 ps, as the engine alone does. The
worst hold, in shift mode, is at ``u_engine4/u_ring_node.payload[22]``,
4.0 ps less than in the engine timed alone (+11.4 ps).

Every session of the top reports 503 drivers without parasitics, in every mode
and at both corners, and every session of the engine alone reports 41 (run
019). They were listed in a session with the inputs of ``make flat-timing``
(run 019's netlists and SPEF, the constraints of its commit, SS, wide mode),
which read the same 503 and the same slacks and then ran
``report_parasitic_annotation -report_unannotated``. Every listed driver is the
inverted carry output (``CON``) of an ``FAx1`` full adder whose sum output
alone is used, and none has a load:

.. list-table::
   :header-rows: 1

   * - Unannotated drivers
     - Top
     - Each engine copy
     - All
   * - ``FAx1`` ``CON`` on a net with no other pin
     - 141
     - 38
     - 445
   * - ``FAx1`` ``CON`` left unconnected
     - 34
     - 3
     - 58
   * - all
     - 175
     - 41
     - 503

None is partly annotated. No tie cell, port, SRAM pin, net inside an engine
or net between the top and an engine is among them. A carry output without a
load has no wire in the routed DEF and nothing to drive, so its parasitics
would be empty, and the zero load that the timer takes for it is exact. No
path is timed through it, and the adder's sum arcs depend only on the sum
output's own load. These drivers need no parasitics, and the figures above
stand as computed. The sign-off command's parasitics check of the same top
finds none of its 74,826 loaded nets without parasitics at any corner (run
019). A change in the count, or a listed driver that has a load, points to a
net that the extraction missed.

Resets and mode changes
-----------------------

The three resets are independent. At power-up all three are asserted with the
clocks running and may be released in any order. A request on the ring in the
first ring cycle after ``ring_rst_n`` ends is served; one whose first flit
comes while the ring reset is asserted is lost and must be repeated after the
host's time-out. While the core reset is asserted every ring access answers
status 1 (not ready). A core reset alone returns the block to wide mode with
capture stopped, and keeps the contexts, sums, codes and history.

A mode change is requested by the host through ``CONTROL`` bit 1 and runs by
itself. The chip switches ``adc_clk`` to the new rate once ``STATUS`` shows the
new source, and capture restarts when 16 converter periods measure the new
rate, also in a change made with capture stopped, which clears ``STATUS`` bit 2
at the switch and holds capture until then. A core reset in narrow mode leaves
the count without a time base until the chip has switched ``adc_clk`` to the
wide rate and asserted ``adc_rst_n``. ``time_out`` stays within one ``pll_hi`` period of real time outside a
switch and within 1.16 ns of it across a switch to narrow mode and 0.23 ns across a switch to wide mode (run 007).

Power
-----

The block has one supply, VDD at 0.7 V, with VSS. The top carries its grid on
M1 and M2 rails, M5 and M6 straps every 5.4 um and M7 straps every 10.8 um,
which are its supply pins, 30 for VDD and 31 for VSS. The M7 straps also join
the engines' M6 supply pins. The chip feeds the M7 straps from above. The
static drop limit of 2% is shared as 1.4% for the top and 0.6% inside each
engine. At release 1.2's sustained wide power (124.2 mW, an estimate, since
the SRAMs and engines count with their views) the top drops 0.91% on VDD and
0.81% on VSS, fed over all M7 straps, and an engine drops 0.14% and 0.15%
inside itself (run 019). The worst points are clock buffers.

The workload's figure is an average over a run that spends most of its time
loading channels over the ring. On sustained traffic and idle, release 1.1
draws the following at TT, by the method of the specification (Mica-BB
specification, Power). The top's figures hold the eight engines and the 46 mW
of fixed SRAM power, and are estimates for the same reasons.

.. list-table:: Release 1.1 on sustained traffic (run 016)
   :header-rows: 1

   * - Traffic
     - Top
     - Each engine
   * - wide mode, 128 channels
     - 175.9 mW
     - 6.32 mW
   * - narrow mode, 128 channels
     - 91.7 mW
     - 2.15 mW
   * - idle, wide mode, capture stopped
     - 127.2 mW
     - 0.69 mW

At the sustained wide power the top drops 0.94% on VDD and 1.04% on VSS, and
an engine 0.14% and 0.15% inside itself (run 016). The worst points are clock
buffers, whose current does not change with the traffic.

SRAM clock power
~~~~~~~~~~~~~~~~

The SRAM clock gates of release 1.2 save what the SRAM views charge, not
what a measured macro draws. Each view (the platform's ``fakeram7_*`` and
``fakeram_256x64`` Liberty files) charges 1.345 pJ of internal energy at every
rising and every falling edge of ``clk``, in a table without a ``when``
condition, so a cycle costs 2.69 pJ whether ``ce_in`` is high or low. The
only conditional power in the views is that of ``wd_in``, on ``we_in``.
Ungated, the 17 clock pins drew 56.14 mW in wide mode and 18.71 mW in narrow
mode (run 016). Gated, a clock pin sees edges only in the cycles of an access,
and the SRAMs' internal power falls to the figures below, taken from the
roll-up by instance of ``make power`` (run 019). The gate chain of each SRAM
is its feed buffer on the register tree, which runs in every cycle, its
``ICGx1`` and the ``BUFx12f`` at its clock pin.

.. list-table:: SRAM clock power at TT, in mW
   :header-rows: 1

   * - Traffic
     - Clock pins, release 1.1 (run 016)
     - SRAM internal power, release 1.2 (run 019)
     - Drop on the views
     - Gate chains, release 1.2 (run 019)
   * - wide
     - 56.14
     - 4.27
     - 51.87
     - 0.26
   * - narrow
     - 18.71
     - 1.43
     - 17.28
     - 0.09
   * - idle
     - 56.14
     - 0.00
     - 56.14
     - 0.22

A compiled SRAM commonly stops its internal clock while its chip enable is
low. Take f as the fraction of its clock energy of an access cycle that such a
macro draws in a cycle without access. Release 1.1 on that macro would have
drawn 4.27 + 51.87 f mW on the clock pins in wide mode, and release 1.2 still
draws 4.27 mW, so the gates keep 51.87 f mW of the drop (17.28 f mW in narrow
mode and 56.14 f mW idle). Besides that, the gates change only the clock
wiring. They add the chains above, and they take the 17 clock pins of 25 fF
off the ungated tree, which saves about 0.26 mW in wide mode (17 x 25 fF x
(0.7 V)^2 x 1227.6 MHz, wire not counted). The two nearly cancel, so the
wiring adds less than 0.3 mW either way to the saving below.

.. list-table:: Saving of the SRAM clock gates against f, in mW
   :header-rows: 1

   * - f
     - Wide
     - Narrow
     - Idle
   * - 0
     - 0
     - 0
     - 0
   * - 0.1
     - 5.2
     - 1.7
     - 5.6
   * - 0.25
     - 13.0
     - 4.3
     - 14.0
   * - 0.5
     - 25.9
     - 8.6
     - 28.1
   * - 1, as in the views
     - 51.9
     - 17.3
     - 56.1

At f = 0, release 1.1's logic power would have been 78.0 mW in wide mode,
28.4 mW in narrow mode and 25.1 mW idle, against release 1.2's 78.2, 28.5 and
25.1 mW. Release 1.2's power goals, 80% of release 1.1's logic power, were
set on the views. Against a release 1.1 on the production macro they are met
only where f is at least 0.38 in wide mode and 0.41 in narrow mode.

Test
----

``test_mode`` selects ``scan_clk`` at the root of every clock tree, opens every
clock gate and drives each synchronized reset from its port; ``scan_en``
selects shift. The 36 chains run from ``scan_in[n]`` to ``scan_out[n]``: 0 to
3 in the top and ``4 + 4 * e + n`` for chain ``n`` of engine ``e``. Every
chain begins and ends on a register of the core tree, except those of the top
that begin on the falling-edge registers of the glitch-free mux, so each scan
port is timed against ``core_clk`` in the functional modes. Delay buffers on
``scan_clk`` bring every tree to the core tree's arrival in shift. ASAP7's
scan flip-flop has only an inverted output, so a chain's polarity follows
from its length. The lengths are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
   * - top, 0 to 3
     - 2,227, 2,227, 2,227 and 2,224 (release 1.1: 2,223, 2,224, 2,223 and
       2,223)
   * - each engine, 0 to 3
     - 594, 594, 594 and 592

Both lists, with every register in order, are written to
``build/*/scan_chains.txt``.

Release 1.1
-----------

Release 1.1 adds ``CONTROL`` bit 5 (PPS enable), which is clear after reset.
``pps_out`` stays low until software sets it, so the chip's time-stamping
unit sees no strobe for a timescale that has not been set or steered. The
strobe's timing and its path to the pin are those of release 1.0. ``ID``
reads 0x4d49434142420101. Software written for 1.0 must set the bit, or no
strobe comes.

The change was made as an ECO on the routed top of release 1.0 (run 014),
with the engines, the floorplan, the pins, the clock trees and every placed
cell of 1.0 kept. Three registers were added, all on the core tree:
``CONTROL`` bit 5 ahead of bit 4 in top chain 1, which is one flop longer,
and the two stages of the enable ahead of the timescale's crossing flag in
top chain 3, which is two longer. The netlist,
DEF, GDS, SPEF, Liberty and constraints of the top are new files; the engine's
are unchanged.

Release 1.2
-----------

Release 1.2 has the function, ports, register map and port timing of
release 1.1 and reads 0x4d49434142420102 at ``ID``. Each SRAM is clocked
through a clock gate enabled by its chip enable, so it sees a clock edge only
in a cycle in which it is accessed; ``test_mode`` holds the gates open. The
top was laid out afresh from its RTL, so its netlist, DEF, GDS, SPEF, Liberty,
LEF, constraints and chain lists are new files. The engine's RTL and layout
are those of releases 1.0 and 1.1. The top's chains hold twelve more flops
than in release 1.1, the added copies of two selects of the pass scheduler,
which now keeps one of each a sum memory to shorten its worst path.

On sustained traffic and idle, by the method of the specification (Mica-BB
specification, Power), release 1.2 draws the following at TT, in the release
run of release 1.2 (run 019), beside release 1.1 (run 016). Logic power is
the top's power less the 46 mW of fixed SRAM power; all figures count the
SRAMs and the engines with their views and are estimates.

.. list-table:: Release 1.2 on sustained traffic (run 019)
   :header-rows: 1

   * - Traffic
     - Top
     - Logic power
     - Release 1.1, top and logic
     - Each engine
   * - wide mode, 128 channels
     - 124.2 mW
     - 78.2 mW (60.2% of 1.1's)
     - 175.9 mW, 129.9 mW
     - 6.32 mW
   * - narrow mode, 128 channels
     - 74.5 mW
     - 28.5 mW (62.3% of 1.1's)
     - 91.7 mW, 45.7 mW
     - 2.15 mW
   * - idle, wide mode, capture stopped
     - 71.1 mW
     - 25.1 mW
     - 127.2 mW, 81.2 mW
     - 0.69 mW

The SRAMs' clocked power, which release 1.1 drew at every edge whatever
their chip enables did, is now drawn only in the cycles of an access. That
saving is what the SRAM views charge, and a production SRAM keeps only part
of it (SRAM clock power, under Power). The engines are unchanged and are
40.7% of the top's wide-mode power.

Release 1.3
-----------

Release 1.3 is an ECO on release 1.2's routed top (``eco/pps_once.patch`` and
``eco/pps_once.mk``, built by ``make ECO=pps_once`` at commit ad62279). It reads
0x4d49434142420103 at ``ID`` and gives ``pps_out`` exactly one pulse of eight
core cycles for each new second that ``time_out`` shows, also where a switch
of the core clock's source meets a second's crossing (Mica-BB interface, Top
ports). In release 1.2 a switch to wide mode in the cycle of a crossing or
the cycle before stretched that pulse to between 11 and 15 core cycles, and a
switch near a crossing in either direction could pulse up to five core cycles
away from the new second on ``time_out`` (run 020). A step back across a
second by ``TIME_STEP`` or the clock filter still gives a second pulse when
the timescale crosses that second again, as in every release. The register
that drives ``pps_out``, its clock and its path to the pin are those of
release 1.2, and the ports, register map and port timing are unchanged.

The engine is release 1.2's, rebuilt identically. At the top the ECO changes
the following, and every other cell of release 1.2 keeps its place, size and
wires:

* The fan-in of the pulse counter and of ``pps_out``'s register and the
  response bit that reads the new ``ID`` are new logic, with three new
  registers (the seconds flag and the two bits of the correction's carry),
  each in the scan chain of the timescale register beside it.
* The loop processor's clock gate takes its clock through a new delay buffer
  (``core_gate_delay_u_loop_u_clock_gate_u_icg``, a ``BUFx4``) from the feed
  buffer that the tree step gave it. Its 1,345 registers came 52 ps before the
  register tree's mean and were the block's earliest; they now come about 25
  ps later at SS, which takes the block's ``core_clk`` skew from 99.2 ps to
  72.0 ps at SS and from 76.2 ps to 66.3 ps at FF (run 023). Release 1.4's
  tree script mends the cause instead (Release 1.4).

The netlist, DEF, GDS, SPEF, Liberty, LEF, constraints and chain lists of the
top are new files, written from ``build/mica_bb_eco/``. The top's chains hold
three more flops than release 1.2's.

On sustained traffic and idle, release 1.3 draws what release 1.2 did, to
0.04 mW (run 023, TT, estimates as for release 1.2): 124.23 mW in wide mode,
74.51 mW in narrow mode and 71.09 mW idle at the top (release 1.2: 124.19,
74.49 and 71.06 mW), with 6.32, 2.15 and 0.69 mW in each engine.

Release 1.4
-----------

Release 1.4 is laid out afresh from its RTL. It reads 0x4d49434142420104 at
``ID``. Its changes of function from release 1.3 are listed in Mica-BB
interface, Changes between releases. The ports, register map and port timing
are unchanged. Its first layout (run 027) has release 1.3's engine, rebuilt
identically; the layout with its mends has an engine laid out afresh in its
frozen outline with the mended ring handshake.

The top's registers are clock-gated by function (Mica-BB specification,
Clock gating of the top). 38 new gates join the loop processor's and the
SRAMs' gates: 34 on ``core_clk``, three on ``adc_clk`` and one on the
``pll_hi`` registers. Of the top's 7,993 ``core_clk`` registers, 7,403
(92.6%) sit behind a gate.

.. list-table:: ``core_clk`` registers behind a gate, by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Gated
   * - ``u_scheduler``, ``u_chunk``, ``u_replay``
     - 1,433, 282, 105
     - all
   * - ``u_loop``
     - 1,456
     - 1,345 (92.4%)
   * - ``u_registers``
     - 914
     - 896 (98.0%)
   * - SRAM wrappers' read data (code, sum, chunk, context, history)
     - 1,528
     - 1,511 (98.9%)
   * - ``u_sums``, ``u_code``, ``u_context``, ``u_history``
     - 538, 504, 180, 57
     - 516, 488, 168, 50
   * - ``u_timescale``
     - 690
     - 439 (63.6%); the count and PPS pipeline run every cycle
   * - ``u_mode``, ``u_adc_fifo`` (core side)
     - 103, 103
     - 90, 80
   * - ``u_ring``, ``u_clock_reset``, ``u_capture`` (core side), reset
       pipeline
     - 74, 16, 8, 2
     - none

Each gate on ``core_clk`` stands at the centroid of its registers and takes
its clock from a feed of its own at the tree's root, through relay buffers at
most 45 um apart. The branches are balanced at the tree stage and again on
the global routes. In the layout handed over the block's ``core_clk`` skew is
83.8 ps at SS and 63.9 ps at FF (goal 80 ps, limit 100 ps), with insertion
602.6 ps from ``pll_hi`` and 608.7 ps from ``pll_lo`` (run 030); twelve free
registers below one misplaced buffer of the tree builder set the SS figure
(Known limits). The top's scan chains keep the flops
of each gate together. Every gate is open in shift and in every test mode
(``test_mode``), and is open while the reset of its domain is asserted.

Power at TT, by the method of the specification, of the layout handed over
(run 030), with release 1.3's figures:

.. list-table:: Release 1.4 on sustained traffic and idle
   :header-rows: 1

   * - Traffic
     - Top
     - Logic power
     - Release 1.3, top
     - Goal, top
     - Each engine
   * - wide mode, 128 channels
     - 113.33 mW
     - 67.33 mW
     - 124.23 mW
     - 121.88 mW
     - 6.39 mW
   * - narrow mode, 128 channels
     - 70.88 mW
     - 24.88 mW
     - 74.51 mW
     - 73.65 mW
     - 2.18 mW
   * - idle, wide mode, capture stopped
     - 60.24 mW
     - 14.24 mW
     - 71.09 mW
     - 61.05 mW
     - 0.73 mW

In release 1.4's first layout (run 027), idle, the top's clock power fell from
6.01 to 3.56 mW and its sequential power from 10.91 to 1.36 mW. The hand-built
clock cells above the gates (the gates' feeds, relays and delay buffers) draw
2.41 mW, which runs with any traffic.

Making an ECO
-------------

A change to a routed release can be made as an ECO on its database, so that
the release's RTL, scripts and layout stay as they are. The change is given as
two files, and make is run with ``ECO=NAME``. Without it the stage's targets
stop with a message.

* ``eco/NAME.patch`` changes the RTL, the testbenches and the cases. It is
  applied to a copy of the committed files in ``build/mica_bb_eco/tree``,
  and ``rtl/`` keeps the release.
* ``eco/NAME.mk`` sets ``ECO_REGISTERS``, the registers whose next state the
  patch changes, as synthesis names them, and ``ECO_NEIGHBOURS``, which pairs
  each new register with the register whose clock leaf, scan enable and chain
  it joins. It can name a clock script (``ECO_CLOCK_SCRIPT``) that the route
  stage runs once the new cones are in, the ECO's own target settings
  (``TARGET_SETTINGS``) and the tree's target that reproduces the fixed fault
  on this checkout's RTL (``ECO_REPRODUCE``).

The ECO starts from the routed top in ``ECO_START_DIR``, by default the
top of this checkout's build (``build/mica_bb``). It is signed off with a
configuration of its own, ``signoff/mica_bb_eco.toml``, and its own design
description, ``designs/mica_bb_eco.json``. The configuration takes the
top's limits, a ``[frozen]`` table that starts from the release's DEF and
lists the new registers, the changed clock cells and the removed cells as its
exceptions, and goals of its own for the cells added, removed, moved and
resized and the nets rerouted. Release 1.1 was made this way (run 014), and
its patch and configuration were removed when release 1.2 took the change
into the RTL. Release 1.3 is made this way (runs 020 to 023).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-tree``
     - the copy of the committed files with the patch applied
   * - ``eco-synth``
     - the patched RTL synthesized as the release was
       (``build/mica_bb_eco/synth.v``), the source of the new logic and the
       reference of the equivalence proof
   * - ``eco-cones``
     - the fan-in cones of ``ECO_REGISTERS`` in that netlist
   * - ``eco-route``
     - the cones copied into the start's routed database with every release
       cell held, the old cones swept, the new registers placed in their
       neighbours' chains, then repair and incremental routing
   * - ``eco-finish``
     - the filled layout, its DEF, netlist and GDS, a picture of the top and
       one of the ECO's own cells and wires
   * - ``eco-bench``
     - the model tests, the case check and the testbench in the patched copy
   * - ``eco-mode-change``
     - the directed mode-change test on the patched RTL
   * - ``eco-mode-change-netlist``
     - the same test on the ECO's routed netlist with the engine's, which are
       only read
   * - ``signoff-eco``
     - the sign-off command on the ECO's top, after the engine's layout and
       views and ``eco-finish``
   * - ``signoff-function-eco``
     - the sign-off command's lock, design, bench, coverage and mutant checks
       of the ECO's top, from the patched copy

With ``ECO=NAME`` the ECO's top is the one that the project's own checks,
``make power``, ``make views`` and ``make signoff`` judge, and the four-state
check runs the patched copy's bench. ``make signoff ECO=NAME`` also checks
that the start is the release it should be (``eco-start``, against the
checksums in ``eco/NAME.start.md5``), runs the tree's tests and unit
testbenches (``eco-bench``, ``eco-unit``), the reproduction of the fixed fault
(``eco-reproduce``) and the mode-change test on the patched RTL and on the
ECO's routed netlist. ``make eco-buffers`` lists each buffer that the ECO's
repairs added, with the worst setup and hold paths through it.

The route stage repairs the new cells twice: on global-route parasitics
before detailed routing, and once more on extracted parasitics after it,
with the release's cells and untouched nets held both times, after which the
nets that the repairs touched are routed again.

Known limits
------------

The layout handed over, release 1.4 with its mends, signs off at both levels
(run 032, which rebuilt the layout of runs 030 and 031 and repeated their
figures but coverage and the mutant draws). Release 1.4
first signed off at both levels (run 027), as did release 1.3 (run 023),
release 1.2 (run 019), release 1.1 (run 015) and release 1.0 (run 012).
What integration should know:

* The SRAMs have typical views only. Timing into and out of them at SS and FF
  takes twice the derate, and the power and static drop figures count the
  SRAMs and engines with their views, so those figures are estimates.
* The timescale reads the glitch-free mux's ``pll_lo`` enable without a
  synchronizer, which is safe only because the enable changes while
  ``core_clk`` is stopped or on a falling edge of ``pll_lo``. A change to the
  mux must keep that property (specification, Timescale and PPS).
* The top's setup margin is +34.3 ps (wide, SS, an engine's ``store_data``
  into the context unit) at sign-off and +28.1 ps in ``make flat-timing``
  with the eight engines, whose worst hold there is +3.0 ps, in shift at FF
  inside an engine copy (run 030). A launch from a gated register comes about 110 ps
  after a capture at a free one once derates are taken, so single-cycle
  paths from gated registers into free ones are the top's tightest; the
  timescale's step pipeline stays on the free tree for that reason. The
  finish stage swaps the cells of any path still missing setup for their
  super-low-Vt twins (none in run 030). Flat timing runs on the flow's
  parasitics with 490 drivers not annotated, each an output of a full adder
  without a load, which needs none (Flat timing).
* The path of the PPS logic from the ``pll_lo`` enable, launched on a falling
  edge of ``pll_lo`` within a maximum delay of one core period, through the
  pulse decision to ``pps_remaining``, met timing only once both decisions
  were kept through synthesis (runs 021 and 022). A change to that logic must
  keep them.
* Every clock gate's test enable is ``test_mode``, so a gate passes the clock
  in capture as in shift, and no scan pattern can see a stuck enable (design
  review, row 23). Scan has been shown to shift through every chain. No
  capture pattern or fault coverage exists.
* The ``pll_hi`` half of the rate monitor's gap handshake is reset by the core
  reset only, not by ``adc_rst_n``, unlike the rule of the specification's
  Resets section. Capture ignores a gap arrival unless a restart is pending,
  which the converter reset clears (design review, row 22).
* A pulse that spans a switch of the core clock's source, the restarted pulse
  of a step back within eight cycles of a crossing, and a step or set during a
  switch are run by the timescale's unit benches only, because the locked
  testbench wants eight cycles of one mode for every pulse and re-anchors its
  time after a set (Mica-BB verification plan, PPS strobe).
* The kit's DRC deck reports markers in rule classes that the kit's own
  blocks also break, which the sign-off command does not judge (run 027).
* The top's Liberty and LEF views are read back only by ``make
  views-read``, which checks their pins, the constraints that name them and
  that paths are timed, not their timing. Its SPEF is read back by ``make
  views-sdc`` only.
* The four-state runs and the directed mode-change test each run one seed;
  the verification plan lists what they leave out.
* The block's ``core_clk`` skew is 83.8 ps at SS, over the project's goal
  of 80 ps and within the limit of 100 ps (run 030): twelve free registers
  near the SRAMs' pins and the converter FIFO hang from one buffer that the
  tree builder placed between leaves far apart, and come about 35 ps after
  the rest of the register tree.
* After a converter reset during a change, the count takes the two
  converter periods from the count-0 sample to the third sample from the
  period that follows (Mica-BB specification, Mode change, step 4), so the
  chip keeps ``adc_clk`` at one rate, without a pause, from the release to
  the fourth edge after it (Mica-BB interface, Resets). No bench pauses or
  switches ``adc_clk`` there.
* A converter reset clears capture's restart toggle, which the rate monitor
  can take for a restart and answer with a stale gap. Under capture, a change
  waiting for its gap ends without an advance once the core sees the
  converter in reset, and that status crosses two synchronizer stages where
  the stale gap crosses five, so the stale gap is ignored unless a
  synchronizer stage resolves a cycle late. No bench models that.
