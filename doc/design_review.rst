Design review
=============

The plan was reviewed against the requirements before design work started,
and reviewed again later. Each finding below was shown with a concrete failing
case. The table gives the fix now in the specification and the test or run
that covers it. A row whose test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two 32-bit carrier phases, a 32-bit code phase and a Doppler word wide
       enough for the 14.3 MHz offset between L1 and B1 exceed a 128-bit
       context before code select, delay and flags.
     - high
     - One carrier phase with an 8-bit antenna 1 offset, a Doppler word
       relative to a per-signal carrier offset, the Doppler word as the loop
       integrator, a carrier-aided code loop and the delay in the context.
     - Bench cases workload and doppler, passing against the bit-exact
       model.
   * - 2
     - An E1 channel at chip 4,090 advancing 8.53 chips is stored at chip 2.53
       instead of 6.53 when the index wraps at 4,096.
     - high
     - The chip index wraps at the code length from the control word.
     - Bench cases code_wrap_wide and code_wrap_narrow, passing.
   * - 3
     - A full load at ``TAPS`` = 7 is 35 words, beyond a 5-bit address.
     - medium
     - Six-bit load and store addresses. The sum memory count and the
       floorplan follow ``TAPS``.
     - Synthesis and the bench at ``TAPS`` = 7 (run 001).
   * - 4
     - Clock gates closed outside passes leave an engine starting its next
       channel from the previous channel's state.
     - medium
     - Gated groups are open during their own load and swap beats.
     - Bench case workload, which compares every channel with the model,
       passing.
   * - 5
     - A converter reset alone zeroes the FIFO write pointer while the read
       pointer keeps its value, so the FIFO never realigns. A core reset alone
       lets capture fill the FIFO while the core is in reset.
     - high
     - Both halves of every crossing reset when either domain resets. Capture
       takes nothing while the core is in reset.
     - Bench cases reset_core, reset_adc and reset_ring, each with an access
       in the first cycle after the reset ends, and reset_traffic, which
       asserts each reset alone in mid-traffic, passing at both levels
       (run 008).
   * - 6
     - The mux select is clocked by the clock it selects and its synchronizers
       start unknown, so ``core_clk`` stays unknown in a four-state
       simulation. A core reset in narrow mode leaves the converter in narrow
       while the engines step in wide units.
     - medium
     - The select requests ``pll_hi`` during core reset, and a core reset
       returns the block to wide mode with capture stopped. See also row 15.
     - Every bench case passes in the four-state simulator. Bench case
       reset_core resets the core in narrow mode. ``make four-state`` runs
       the routed netlists from an unknown state once for each reset
       released first, in both modes, with no unknown control output
       (run 012).
   * - 7
     - Capture stops for about 9,800 cycles across a mode change, so every
       channel resumes 8 to 24 chips off.
     - high
     - Sample count in wide-mode sample periods, capture gap measured on
       ``pll_hi``, and every channel advanced by the gap before the first pass.
     - Directed mode-change test, passing: every change completes with the
       code phase continuous, 128 of 128 channels locked before and after
       each change, and every context read equal to the reference model's
       (run 007).
   * - 8
     - ``core_clk`` has no edges for 4 to 7 ns at a switch, so the timescale
       and PPS step at every change.
     - medium
     - Dead time counted on ``pll_hi`` and added on the first new edge, and the
       increment follows the mux enables.
     - Directed mode-change test, passing: ``time_out`` spreads by 1.16 ns
       against real time across a switch to narrow mode and 0.23 ns across a
       switch to wide mode, against the test's 3 ns (run 007).
   * - 9
     - Counted from the PLL pin, a 700 ps tree leaves no room for the time
       outputs' 40% budget in wide mode.
     - not a fault
     - Ring and time budgets count from the mean clock arrival at the
       registers, which sit by their pins.
     - Sign-off timing and clock checks pass on the engine and on the top
       (run 012).
   * - 10
     - Side-by-side macros put pin edges against a neighbour's blockage.
     - medium
     - Pin edges face at least 10 um of logic space or macros stand back to
       back.
     - Floorplan check in CI, seen to fail on a blocked pin edge.
   * - 11
     - Two power-ups with identical signals but the timescale started 3 us
       apart give identical history entries, so the host cannot see the
       timescale's offset and the steering loop is open.
     - high
     - The timescale is latched when each chunk's first word enters the chunk
       buffer, and ``EPOCH_STAMP`` and ``EPOCH_TIME`` give the host the sample
       count and the time of each epoch.
     - Bench case workload reads the stamps, passing.
   * - 12
     - Rounding the code phase to 20 bits at every chunk the same way drifts
       0.053 chip/s in wide mode at zero Doppler, and the first-order code loop
       settles 13 ns off.
     - high
     - Dithered rounding of the stored code phase in the engine and of the
       code Doppler in the scheduler, each from a specified LFSR.
     - Every bench case against the bit-exact model, passing. The removal of
       the bias itself has not been measured.
   * - 13
     - A ring write of a channel's phases during its pass is overwritten by
       that pass's store, and a write that survives is applied at an unknown
       chunk.
     - high
     - Staged context writes applied before T0 of the chunk with the target
       tag, reported as applied or late.
     - Bench case staged_write, applied and late, passing.
   * - 14
     - The loop processor's clock gate is closed during reset, so its
       registers never see the synchronous reset.
     - medium
     - Every functional clock gate is open while its domain's synchronized
       reset is asserted.
     - Bench case workload in the four-state simulator, two epochs, passing.
   * - 15
     - Resetting the mux synchronizers either overlaps the two sources or
       stops ``core_clk`` during reset.
     - medium
     - The synchronizers have no reset, and only the request is forced to
       ``pll_hi`` during core reset. A synchronizer that has taken its
       request keeps it until its enable rises, so the forced request waits
       for a switch under way.
     - Glitch-free mux unit test with random source phases, an unknown
       start and a core reset swept through a switch to ``pll_lo``, passing.
   * - 16
     - A 20-bit Doppler integrator rounds a phase error below 0.25 rad to no
       change at a 10 Hz loop bandwidth, so the loop acts as first order.
     - medium
     - The ten spare context bits extend the Doppler word to 30 bits, of which
       the engine uses the upper 20.
     - Bench case workload with loops closed, passing.

Release 1.2: SRAM clock gates
-----------------------------

The plan for release 1.2 clocks each SRAM through a gate of its own that opens
only in the cycles in which the SRAM is accessed, since each SRAM view charges
2.69 pJ for every clock cycle whatever its chip enable does. The plan was
reviewed before its RTL was written, with these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - An ``ICGx1`` driving an SRAM clock pin (25 fF) directly gives a 357 ps
       transition and 179 ps of delay at SS, over the SRAM's 227 ps slew
       limit and longer than the 407 ps high phase at 1227.6 MHz.
     - high
     - A ``BUFx12f`` between each gate and its SRAM's clock pin, placed at
       the pin; the lead search measures through the gate and the buffer.
     - Sign-off slew and timing checks of the release 1.2 top, every mode and
       corner, passing (run 019). No pin is over its slew limit, the SRAM
       clock pins' 227 ps included. The worst pin is a tree buffer's input at
       158.3 ps against 320 ps at SS. Setup keeps +30.0 ps (wide, SS) and hold
       +16.8 ps (FF).
   * - 18
     - The only power run is the 740 us workload, 95% idle, so the saving in
       sustained traffic and in narrow mode is never measured.
     - low
     - Sustained wide and narrow cases and an idle case, with power taken over
       a window of steady traffic in each.
     - Power runs of the baseline (run 016) and of release 1.2 (run 019) on
       sustained wide and narrow traffic and idle: 175.9, 91.7 and 127.2 mW
       for release 1.1 against 124.2, 74.5 and 71.1 mW, the logic power being
       60.2% of 1.1's in wide mode and 62.3% in narrow mode. The figures rest
       on the SRAMs' typical views and are estimates, and the saving is the
       views' clock energy (Mica-BB integration notes, SRAM clock power).
   * - 19
     - The specification says every functional clock gate is open during
       reset and takes its clock from a buffer at the root, and that an SRAM
       edge with the chip enable low leaves its output unknown; the SRAM
       gates follow the chip enable, which is low in reset, and hang on the
       register tree.
     - low
     - The clock gating, reset and clock tree sections name the SRAM gates as
       the exception, and the memory models' note says what the gate changes.
     - The specification and the models' note.
   * - 20
     - The tree script finds SRAM clock pins as macros on the core net; with
       the gates no SRAM is on it, so every gate would take a root feed, and
       the branch balance would divide by zero registers behind it.
     - low
     - The script finds each gate whose output reaches an SRAM clock pin, takes
       it off the core net before the tree is built, and hangs it on the
       register tree afterwards.
     - The release 1.2 top's clock tree stage in run 019. All 17 gates were
       found and hung on the register tree, 13 on its root buffer and four on
       second-level buffers, with each SRAM clock between 11.0 ps after and
       12.4 ps before the mean register. The sign-off clock checks passed.
       The block skew rose to 99.2 ps against the limit of 100 ps, which the
       run traces to the feeds' load on the root buffer (run 019).
   * - 21
     - Release 1.4's clock gating of the top, reviewed from the requirements
       and the specification alone: the register block's write strobes and
       memory requests sit behind its access gate. If the access state
       returned to idle in the edge that sets a strobe, the gate would close
       with the strobe high, and the timescale would add a step every cycle.
     - high
     - The eight strobes and requests stay on the ungated tree, since they
       form the enables of the timescale's and the memory units' gates. The
       register block takes only the core reset, so the state does not leave
       an access early.
     - ``register_block_tb`` asserts that every strobe is high for one cycle
       only and compares the gated block with a twin whose gates are open.
   * - 22
     - The rate monitor's gap gate opens on the ``pll_hi`` reset and on a
       restart, not on ``adc_rst_n``, so ``gap_toggle`` keeps a value that a
       converter reset cleared on capture's side and capture could see a
       false gap arrival.
     - medium
     - None needed for the gating: ``gap_toggle`` is reset by the core reset
       only, as in release 1.3, and capture takes a gap arrival only while a
       restart is pending, which the converter reset clears. That the
       ``pll_hi`` half of the gap handshake ignores ``adc_rst_n`` departs from
       the Resets section and predates release 1.4 (integration notes, Known
       limits).
     - ``rate_monitor_tb`` and ``capture_tb`` compare each unit with a twin
       whose gates are open, across restarts and resets.
   * - 23
     - Every gate's test enable is ``test_mode``, so a gate passes the clock
       in capture as in shift, and a stuck enable is not seen by any scan
       pattern.
     - medium
     - None in release 1.4. The engine's gates, whose RTL does not change,
       take ``test_mode`` too, and the block has no capture patterns. Known
       limit in the integration notes.
     - Not covered. The scan shift simulation runs every chain with every
       gate open.
   * - 24
     - The capture tag gate's enable holds a 10-bit compare of the sample
       position, against the plan's rule of no compare wider than four bits
       in an enable.
     - low
     - A flag registered one sample ahead (``position_last``).
     - ``capture_tb`` against its open twin.
   * - 25
     - Open points: the loop processor's take of slot 15 after T16 with the
       sequence gate closed, a partial chunk dropped without a word, the
       dead time of a mode change with capture stopped, and
       ``EPOCH_STAMP`` at T0 with the epoch gate closed in turnarounds.
     - low
     - No scheduler register loads on the take; chunk control takes no
       discard signal and restarts on the next chunk-start word; the mode
       controller stays busy until the dead time is recorded; the epoch
       registers load while ``held`` is set.
     - ``chunk_path_gating_tb`` (late ``epoch_done``, overruns, cut-short
       chunks), ``mode_controller_tb`` and the mode-change test.

The enable of each gate is taken at the gate's clock pin, which the SRAM's
clock trails by the gate and its buffer, so the enable paths lose about 86 ps
at SS against the SRAM's chip enable. Their slacks before and after the change
are given in the run record of the change.
