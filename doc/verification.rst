Verification plan
=================

The block is verified by a self-checking top-level testbench written from the
specification, against a reference model that computes every channel's
results from the same samples and host writes. The model generates the test
cases. Each case is a sample file and a host script, and the testbench plays
both and compares every read with the value the model expects.

Test cases
----------

A case is a folder ``tests/cases/NAME/`` with two files. Both are made by the
case generator of the model and committed with it.

``samples.hex`` holds one converter sample per line, four hex digits in the
port's format ``{Q1, I1, Q0, I0}``. After ``adc_rst_n`` is released, the
testbench drives line ``k`` on ``adc_data`` for the ``k``-th rising edge of
``adc_clk``, counting from 0 and continuing through the file across later
converter resets. Edges while ``adc_rst_n`` is asserted take no line. After the
last line the testbench drives sixteen more zero samples, which lets the last
word of the last chunk pass the capture pipeline and the FIFO, and then stops
``adc_clk``. A partly filled chunk is never processed, so the final state is
stable.

``script.txt`` holds one host command per line. Numbers are hexadecimal
without a prefix, except counts, hops, channels, cycles, bit positions, field
bounds and picoseconds, which are decimal. Lines that start with ``#`` are
comments.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``hop H``
     - send the following requests to ring node ``H`` (0 is the top, 1 to 8
       the engines)
   * - ``write A D``
     - ring write of ``D`` to register ``A``, which must answer status 0
   * - ``read A D M``
     - ring read of register ``A``, which must answer status 0 with
       ``data & M == D & M``
   * - ``status A S``
     - ring read of register ``A``, which must answer status ``S``
   * - ``poll A D M N``
     - repeat a ring read of ``A`` until it answers status 0 with
       ``data & M == D & M``, at most ``N`` times
   * - ``range A S W L H``
     - ring read of ``A``, which must answer status 0 with bits ``S + W - 1``
       to ``S`` from ``L`` to ``H``
   * - ``drop_read A C N``
     - send a ring read of ``A``, assert ``ring_rst_n`` for ``N`` ring clock
       cycles from ``C`` cycles after the last flit, and require that no
       response leaves ``ring_out`` up to 200 cycles after the release
   * - ``gap_stamp N C``
     - read ``GAP``, then repeat a read of ``EPOCH_STAMP`` until it is
       ``B + N + (G + 5) / 10``, at most ``C`` times, where ``G`` is ``GAP``
       bits 31 to 0, ``B`` the stamp that the previous ``gap_stamp`` expected
       (0 before the first) and ``B + N`` the count of the last kept sample
   * - ``time_track start``
     - from the next change of ``time_out``, compare every change with a
       reference that adds ``TIME_INC`` at each rising edge of ``pll_hi``;
       ``time_out`` may be ahead or behind by one ``pll_hi`` period and one
       unit of its lowest bit
   * - ``time_track lag P``
     - allow ``time_out`` to be behind the reference by up to ``P``
       picoseconds (one ``pll_hi`` period if less) until the next
       ``time_track lag``, and start a new record of the longest pause
       between changes of ``time_out``
   * - ``time_track stop``
     - end the comparison, which a core reset, a write of ``TIME_SET``,
       ``TIME_STEP`` or ``TIME_INC`` and a write that enables the clock
       filter also end
   * - ``dead_time``
     - read ``GAP``, whose bits 63 to 32 must be within one ``pll_hi`` period
       of the longest pause since the last ``time_track lag`` less the latest
       period of ``time_out``; when that period is the narrow one, the lag
       since the last ``time_track lag`` may not exceed the dead time and four
       ``pll_hi`` periods
   * - ``channel C``
     - attribute the following ``read`` lines to channel ``C`` (``-1`` ends
       the attribution)
   * - ``release_adc``
     - release ``adc_rst_n`` at a ring clock edge
   * - ``adc_rate wide`` or ``adc_rate narrow``
     - set the ``adc_clk`` period to 8.146 ns or 24.438 ns, each 20 ppm slow,
       from the next edge on
   * - ``wait_epochs N``
     - poll ``EPOCH_COUNT`` until it is at least ``N``
   * - ``wait_ring N``
     - wait ``N`` ring clock cycles
   * - ``wait_samples N``
     - wait until ``N`` samples have been driven since the start of the file
   * - ``reset core N``, ``reset adc N``, ``reset ring N``
     - assert that reset for ``N`` ring clock cycles and release it, and start
       the next command in the first ring cycle after the release
   * - ``end``
     - finish the case

At the end the testbench prints ``FIGURE channels_per_chunk N``, where ``N``
counts the channels whose attributed reads all matched (every chunk serves
every channel, so this is the number of channels processed correctly in each
chunk), then ``BENCH PASS`` if every command passed.

Clocks of the testbench
-----------------------

``pll_hi`` runs at 814.6 ps and ``pll_lo`` at 2,443.8 ps with a phase between
them that the case chooses through its seed. ``ring_clk`` runs at 20 ns.
``adc_clk`` runs as ``adc_rate`` sets it, starting in wide mode. The
converter's clock is slow by 20 ppm so that it drifts against ``core_clk``.

Checks beyond the testbench
---------------------------

Four checks of the project's own cover what the sign-off command does not.
Each has a target that feeds it a bad input and passes only when the check
reports it.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Bad input
   * - ``make scan-shift``
     - Shifts a pseudo-random stream through every chain of the engine
       netlist and all 36 chains of the top netlist with its engines, in the
       simulator with ``test_mode`` and ``scan_en`` high, and checks each
       chain's length and inversion against the chain lists of placement.
     - ``scan-shift-bad``: a copy of each netlist with one link cut, two
       links swapped and an inverter in a third.
   * - ``make four-state``
     - Runs the top's routed netlist with the engines' routed netlists from
       an unknown state in four states through a reset, a time set that
       pulses ``pps_out`` and one epoch with capture and both loops on, and
       fails on any unknown ``pps_out``, ``ring_out_valid`` or ``time_out``
       bit at any sample, or ``ring_out_data`` while valid.
     - ``four-state-bad``: the ring reset is never asserted.
   * - ``make targets``
     - Block and engine ``core_clk`` skew, insertion from each PLL pin, PPS
       clock to pin across modes at each corner, SLVT share, utilization,
       channel widths and the keep-out's cells and wires, one corner a
       session.
     - ``targets-bad``: impossible limits, a cell and a wire moved into the
       keep-out, a figure file cut short and a tightened clock.
   * - ``make flat-timing``
     - Both levels' routed netlists and parasitics, with ``read_spef -path``
       for each engine, in every mode at SS and FF, against each engine
       alone.
     - in ``targets-bad``.

Their weaknesses, all known and not yet covered:

* The scan shift runs on copies of the kit's cell models with the timing
  checks taken out and a 20 ps clock-to-output added, and the LVT and SLVT
  cells are renamed copies of the RVT models. Clock skew and shift hold are
  left to the timing checks. ``scan_en`` stays high, so no capture cycle is
  run, and the expected lengths come from the chain lists, so a stitch that
  the list records faithfully is not questioned.
* The four-state run covers wide mode, one ``pll_lo`` phase and one reset
  order (all three released together), with zero delay; an unknown that
  clears between two samples is not seen. The engines' own outputs and
  ``scan_out`` are not checked.
* Flat timing and the target checks read the flow's parasitics, not the
  sign-off command's own extraction, and 473 drivers of the flat top have no
  parasitics (38 in each engine, as in the engine alone). Clock figures are
  nominal, midway between early and late arrival. Utilization is held to the
  band that the floorplan checks accept.

Mutants that survive
--------------------

The sign-off command's mutant draw at commit 343eea0 leaves these survivors.
None was proved equivalent by the command. The reasons below come from
reading the RTL and the netlist, and each is a known weakness of the tests.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - ``pass_count[16]`` stuck at 0 in an engine
     - a long counter that needs 65,536 passes
   * - top
     - bit 7 of ``chunk_index``'s restart value stuck at 0
     - needs an epoch of more than 128 chunks
   * - top
     - ``stage[1]`` of the mode controller's monitor synchronizer inverted
     - the toggle is read only as a change, which the inversion keeps
   * - top
     - ``write_now`` of chunk control not reset
     - the extra write lands in a chunk that is discarded and rewritten
   * - top
     - ``first_select`` decode stuck at 1 in the loop processor
     - the selects it changes are set again before they are used
   * - top
     - ``start_valid`` stuck at 1 in the code unit's plan distance
     - fetches are four cycles apart, and the distance is used before it
       changes
   * - top
     - ``~abandoned`` stuck at 1 in an engine's ring handshake
     - an engine answers long before a ring reset's synchronizer releases
   * - engine
     - bit 5 of the carrier phase inverted in the sample-1 phase
     - changes the wipe-off sector only within 32 units of a sector edge
   * - engine
     - early accept in the ring handshake
     - overwritten one cycle later, before the ring side samples it
   * - engine
     - control write inverted for the antenna offset and carrier step
     - the top holds the control word on the load bus, so every cycle loads
       the same value
   * - engine
     - ``store_valid`` inverted
     - the top takes store beats by its timetable and never reads it
   * - engine
     - a bit of the clock gate's hold count
     - only holds the gate open one cycle longer after a reset
