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

The generator writes the cases of one release (``--release``), by default
release 1.4, whose cases ``tests/cases`` holds. Release 1.4's cases read its
``ID``, add switches to narrow mode to ``pps_switch`` and a core reset shorter
than a ring cycle to ``ring_registers``. Release 1.3's cases add the case
``pps_switch``, with switches to wide mode only. Those of release 1.2 leave
``pps_switch`` out, and those of release 1.1 differ from them only in the
``ID`` lines. Release 1.1's cases read the new ``ID``, check ``CONTROL`` bit
5 in every read of ``CONTROL``, set the bit in ``ring_registers`` and
``reset_core`` and add the case ``pps_enable``; those of release 1.0 have
none of these. ``make cases`` compares ``tests/cases`` with the generator's
output for ``CASES_RELEASE``, which is 1.4.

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
   * - ``write_status A D S``
     - ring write of ``D`` to register ``A``, which must answer status ``S``
       with ``D`` in its data flits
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
   * - ``lost_read A N``
     - send a ring read of ``A`` and require that no response to it leaves
       ``ring_out`` within ``N`` ring clock cycles of its last flit; a later
       response fails as one that answers no outstanding request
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
   * - ``reset_assert R C``, ``reset_release R C``
     - assert or release reset ``R`` (``core``, ``adc`` or ``ring``) ``C`` ring
       clock cycles from now, or at once for a ``C`` of 0, and go on with the
       next command at once, so that the change lands in the accesses that
       follow; after a release with ``C`` of 0 the next command starts in the
       first ring cycle after it
   * - ``reset_pulse R C O L``
     - after ``C`` falling edges of ``ring_clk`` and ``O`` picoseconds more,
       assert reset ``R`` (``core``, ``adc`` or ``ring``) for ``L``
       picoseconds, and go on with the next command at once
   * - ``write_spaced A D K``
     - ring write of ``D`` to register ``A`` of the top, which must answer
       status 0, with its first flit ``K`` ring clock cycles after the first
       flit of the previous request, whose response must have arrived by then
   * - ``pps_seen C P``
     - since the previous ``pps_seen`` or ``pps_sweep``, ``time_out`` has
       shown ``C`` new seconds, not counting those within 200 ns of the
       response to a write of ``TIME_SET`` or ``TIME_STEP``, and ``pps_out``
       has risen ``P`` times
   * - ``pps_sweep start``, ``pps_sweep end P M``
     - record whether ``pps_out`` rises with each new second counted as for
       ``pps_seen`` from the start to the end, and require at least ``P``
       with a pulse and ``M`` without, and no pulse after a second without
       one
   * - ``end``
     - finish the case

At the end the testbench prints ``FIGURE channels_per_chunk N``, where ``N``
counts the channels whose attributed reads all matched (every chunk serves
every channel, so this is the number of channels processed correctly in each
chunk), then ``BENCH PASS`` if every command passed.

Unit testbenches
~~~~~~~~~~~~~~~~

``make unit`` runs in CI. It runs each testbench in ``tb/unit`` on the design's
file list in the simulator, except that of the loop processor, which takes its vectors
from its own generator. A testbench passes when the simulator exits with 0 and
its last line is ``TEST PASS`` or a count of passes with none failed.
``make unit-timescale`` runs the timescale's alone, and ``RTL_ROOT`` runs them
on the RTL of another folder. ``UNIT_MISSES`` lists benches that run as listed
misses, each of which fails the target only if it passes. It is empty.

.. list-table:: ``make unit THREADS=2``, seed 1
   :header-rows: 1

   * - Testbench
     - Result
   * - ``async_fifo_tb``, ``capture_tb``, ``chunk_path_gating_tb``,
       ``code_window_tb``, ``corr_engine_unit_tb``, ``memory_gating_tb``,
       ``mode_controller_advance_tb``, ``mode_controller_tb``,
       ``rate_monitor_tb``, ``register_block_tb``, ``ring_handshake_tb``,
       ``timescale_tb``, ``timescale_set_tb``, ``turnaround_tb``
     - pass
   * - ``glitch_free_mux_tb``
     - pass. Worst ``time_out`` error 0.73 ``pll_hi`` periods outside a
       switch, 1.85 during one and 0.15 in wide mode, shortest ``core_clk``
       phases 407.3 ps, dead times to ``pll_lo`` of 2 (once), 3 (six times)
       and 4 (once)

The testbenches of the register block, the timescale, the mode controller
(``mode_controller_advance_tb``), the rate monitor, the converter FIFO and
capture check their units' clock gates (Mica-BB specification, Clock gating
of the top). Each runs a second copy of its unit with ``test_mode`` high, so
that every gate is open as before release 1.4, on the same inputs, and
compares every output on every edge out of reset, and the registers behind
the gates where they are not outputs. Capture's packed word and its
chunk-start mark are compared only under ``word_valid``, and a word that
enters the FIFO must have been packed from two loads with the pack gate
open. The register block's testbench also requires each write strobe to be
high for one cycle at a time. Each of these testbenches requires its gates to
be seen closed, and prints the number of closed edges and of differences
(``timescale_tb``: 484,703 edges, 397,029 closed, no difference). Each was
seen failing on a narrowed enable: ``adjust_stage`` cut to three stages or
``dead_active`` left out (the latter only with the dead times of 12 and 15
periods, beyond the specification's, that the timescale's testbench runs at
its end against the open copy alone), the mode request term left out of the
change gate, ``request_valid`` left out of the access gate, the core reset
left out of the FIFO's word gate, ``position_last`` left out of the tag gate
and the reset left out of the gap gate. Leaving the resets out of the pack
gate is not seen, because the pack registers take no reset and capture sets
``sample_writing`` during the converter reset whenever a word can follow.
``rate_monitor_tb`` is new in release 1.4.

Two more testbenches, new in release 1.4, check the gates of the chunk path
and of the memory units in the same way. ``chunk_path_gating_tb`` builds
chunk control, the four chunk buffers, the pass scheduler and the replay tree
twice, one copy with ``test_mode`` high, and runs 1.2 million cycles of
converter words, chunk overruns, chunks cut short, capture stopped for whole
chunk periods, two-chunk epochs with a loop processor stand-in that answers
late, mode changes, staged writes and core resets in mid-turnaround, mid-pass
and idle. It compares every exactly gated register and output on every cycle
and each pipeline register in the cycles that read it, requires each read
strobe of a pipeline register to follow two open cycles of its gate, and
checks that every gate closes. ``memory_gating_tb`` does the same for the
sum, code, context and history units with their SRAM wrappers, on turnaround
strobes, fetches, staged writes and loop processor and ring requests held to
their grants, with core resets in mid-traffic, and compares each wrapper's
read data with a model of the ungated register. Both were seen failing on
copies with one enable term removed (four copies and sixteen copies).

The glitch-free mux's testbench runs the clock and reset unit with the
timescale behind it, ``pll_lo`` at a phase drawn from the seed (or given as
``+phase`` in tenths of a picosecond). It makes eight switches each way at
random moments and requires of each:

* no high or low phase of ``core_clk`` shorter than the high phase of
  ``pll_hi`` and no unknown value on it, from the end of the first reset on
* the switch ends within 1,000 core cycles, with a dead time of 2 to 4
  ``pll_hi`` cycles to ``pll_lo`` and 3 or 4 to ``pll_hi``, and each of 2, 3
  and 4 is seen to ``pll_lo`` in the run
* ``time_out`` against real time, from a reference taken in wide mode before
  the first switch, within one ``pll_hi`` period outside a switch and two
  from the first edge of the new source until the dead time is paid out (the
  limits of Mica-BB specification, Timescale and PPS), with one unit of
  2^-32 s added for the cut of ``time_out`` and a second one during a switch
  for the cut of the correction, so 1.29 and 2.57 periods
* in wide mode, whose edges fall on whole ``pll_hi`` periods, no error beyond
  0.6 periods, so that the round trips lose or gain no period

It then checks that ``core_clk`` keeps running from ``pll_hi`` through a core
reset in narrow mode, with the request still at narrow, and that test mode
puts ``scan_clk`` on every root and drives the core reset from its pin.

Last, it sweeps a core reset through a switch to ``pll_lo``: four phases of
``pll_lo`` against ``pll_hi`` (its falling edge 80, 300, 566.7 and 740 ps
after one of ``pll_hi``), each with 32 reset times 301.3 ps apart from the
request on, so that each phase has resets before the ``pll_hi`` enable
falls, after the first stage of the ``pll_lo`` synchronizer has taken the
request and after the ``pll_lo`` enable has risen. Each reset is held for 50
``pll_hi`` periods. The two enables must never be high together once
power-up is over, the phase check above holds throughout, and the mux must
end on ``pll_hi`` with ``core_clk`` running. On the RTL of release 1.4 this
sweep failed 23 of 128 trials, with overlaps up to 1,549.2 ps and phases
down to 159.4 ps. It passes on the mended mux (no overlap, shortest phase
407.3 ps).

The ring handshake's testbench (``ring_handshake_tb``) drives the handshake as
a node does, with a register model on the core side that is cleared by the
core reset, at 1227.6 and 409.2 MHz against a 20 ns ring clock. It asserts
core resets of 16 to 60 core cycles at every core-cycle offset from one ring
cycle before a request to past its answer, 300 random short resets at each
rate, and ring resets of one to three ring cycles. Each request must be
answered within 40 ring cycles with status 0 or 1, a write must be done at
most once, never after a reset that it preceded, and only with status 0 when
done after one, and the next request must be served with status 0. From each
rise of the acknowledge to the ring edge at which the node takes the answer,
the held status and data must not change. The testbench counts the resets that
the ring side never sees (209 at 1227.6 MHz). On release 1.4 it failed 1,049
of 2,966 trials, first with a write of ``0x7e0dc9f6`` done again 17.3 ns after
a reset of 16 cycles; on the RTL of commit 65c65f1 it failed 308, each a held
answer rewritten after its acknowledge rose. It passes on the handshake of
this checkout, seed 1.

The mode controller's testbench (``mode_controller_tb``) runs capture, the
rate monitor and the mode controller with a converter clock that the
testbench switches between 122.76 and 40.92 MHz, and computes every expected
chunk tag from the simulation time of the chunk's first sample since the
count-0 sample of the last converter reset, in wide-mode periods within
0.61. It runs changes with capture stopped in both directions at six request
phases against ``adc_clk``, with the converter clock switched 2 to 8 us after
the mux, and requires that the change ends at the dead time, that capture
restarts after 16 periods at the new rate, that the first chunk after capture
is enabled lies a whole number of chunks after the restart, and that its tag
is the time of its first sample. It runs changes under capture with a
converter reset of 20 periods starting 4 and 13 converter periods after the
converter clock switched, and requires the tag of the first chunk after the
change to be the time since the reset. It runs converter resets of 20
periods that end 0.5 to 2.5 us before the converter clock switches: under
capture 0, 20 and 40 periods after the new source is selected, and during
the wait for the epoch end; with capture stopped from before the request,
or once the change is over. Every chunk tag after such a change must be the
time since the reset. With the converter held in reset through a change and
switched 40 periods before its release, capture must be released before the
reset ends. On release 1.4 it failed 26 times, among them ``no restart of
the chunk grid`` in five of six changes to wide mode. On the RTL of commit
65c65f1 it failed 44 times, with first tags 4.2 periods ahead to narrow mode
and 4.0 behind to wide under capture, and 124 to 620 ahead to narrow mode or
40 to 207 behind to wide with capture stopped. ``mode_controller_advance_tb`` checks that a change with
capture stopped clears ``STATUS`` bit 2 at the dead time while capture stays
held until the rate is stable, also with the converter in reset, and that a
converter reset after the restart of a change under capture ends it with no
advance and a gap of 0; it failed 9 times on the RTL of commit 65c65f1.

From release 1.0 to 1.3 this testbench failed, and release 1.3 ran it as a
listed miss. It connected the timescale's port under its name from before the
count took the new source from its first edge, and did not compile.
Connected instead to the synchronized selection, as the old timescale read
it, it failed its check outside a switch by 4.73 periods, because the count
then takes each switch two core edges late. The testbench now connects the mux's ``pll_lo`` enable
(``narrow_enabled``), as the top does, and the design meets both limits.
Three copies outside the repository failed as they must, each with exit code
1:

.. list-table:: ``glitch_free_mux_tb`` on copies, seed 1
   :header-rows: 1

   * - Copy
     - Messages
   * - the timescale fed from ``narrow_selected``
     - ``timescale off by 4.73 pll_hi periods after a switch`` and
       ``timescale off by 8.71 pll_hi periods during a switch``
   * - the timescale's first correction to ``pll_lo`` of two ``TIME_INC``
       instead of five
     - ``timescale off by 4.99 pll_hi periods during a switch``, the only
       error
   * - the mux reporting a dead time of two to ``pll_hi``
     - ``dead time 2 on a switch to narrow=0`` on each of the eight
       switches to ``pll_hi``, and all three ``time_out`` checks, with
       ``timescale drifts by 8.15 pll_hi periods over switches`` (11 errors)

With seed 1 and the phase of ``pll_lo`` stepped from 0 to 2443 ps in 5 ps
steps (489 runs with the same switch moments), the worst errors were 1.14
periods outside a switch, 2.27 during one and 0.15 in wide mode, and no
phase or dead time check failed. The run at phase 0, where the edges of both
sources coincide, saw no dead time of two to ``pll_lo`` and failed on that
alone. The other 488 passed. A dead time of four to ``pll_hi`` needs the
mux's two ``pll_hi`` synchronizers of the ``pll_lo`` enable to resolve on
different edges, which simulation does not make, so it is never run.

Traffic for power
~~~~~~~~~~~~~~~~~

The cases ``sustained_wide``, ``sustained_narrow`` and ``idle`` give the
activity for power (Mica-BB specification, Power). The sustained cases set up
all 128 channels on three satellites, one of each signal type, and capture
eight chunks in their mode. They then read ``STATUS``, which must show no
overrun or overflow, every engine's ``PASS_COUNT`` (128), both context words
of every channel, and every tap and antenna of one channel in each engine.
``idle`` sets up the same channels and runs the converter for eight chunks
with capture stopped, then reads that no pass ran and that the contexts of 16
channels are kept. No epoch ends in these cases, so the loops do not run.

The sign-off bench holds twelve runs, its limit, so these three cases are not
in it. ``make bench`` runs them with the others, and the power runs of the
sign-off command run them on the routed netlists. For the same limit
``code_wrap_narrow`` runs only in ``make bench``, and ``pps_switch`` takes its
place in the sign-off bench, since no other case switches the source near a
crossing of the second while ``code_wrap_wide`` runs the same code wraps in
wide mode. The sums of the sustained
cases depend on the samples: ``sustained_wide`` run with the samples of
``sustained_narrow`` failed all 112 sum reads, while every context read
matched, since the phases do not depend on the samples.

Resets
------

Each reset is asserted alone in mid-traffic, with capture, passes and ring
accesses running, and released with a request in the first ring cycle after
it. The testbench releases a reset half a ring cycle before a rising edge of
``ring_clk``, so the ring reset ends at that edge. The engine's sign-off runs
the same cases with engine 0 as the design, which is why ``reset_traffic``
sends the first request after each reset to engine 0 as well as to the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Case
     - What it checks
   * - ``ring_rst_n``
     - ``reset_ring``
     - Reset in pass 5 of chunk 1. A read of ``ID`` in the first ring cycle
       after the release is served. Channel results after two epochs equal
       the model's, so core state is kept. Reads that a ring reset catches at
       a node get no response, and their repeats are served.
   * - ``ring_rst_n``
     - ``reset_traffic``
     - Reset in pass 5 of chunk 1 with a read on its way to engine 0, which
       gets no response. A read of engine 0 in the first ring cycle after the
       release is served, and ``PASS_COUNT`` shows its passes going on. A
       request whose first flit comes in the last cycle of a ring reset gets
       no response, at engine 0 and at the top. A write to the top in the
       first ring cycle after a ring reset is served and read back.
   * - ``adc_rst_n``
     - ``reset_adc``
     - Reset in pass 5 of chunk 1. ``CONTROL`` reads unchanged in the first
       ring cycle after the release. The chunk being filled is discarded, the
       count starts again (``EPOCH_STAMP`` 0), and channel results after two
       epochs equal the model's.
   * - ``adc_rst_n``
     - ``reset_traffic``
     - Reset in pass 5 of chunk 3 with a read of engine 0 on its way. That
       read and reads of the top while the reset is held are served, and so
       is a read of engine 0 in the first ring cycle after the release.
       ``PASS_COUNT`` shows the passes of the complete chunk going on, and
       ``EPOCH_STAMP`` is 0 once the next chunk starts.
   * - ``core_rst_n``
     - ``reset_core``
     - Reset in pass 5 of chunk 2 in narrow mode, with ``ID`` polled (at most
       20 reads) after it. Registers are cleared and wide mode is selected.
       Capture restarted in wide mode gives channel results that equal the
       model's, so contexts are kept.
   * - ``core_rst_n``
     - ``reset_traffic``
     - Reset in pass 5 of the first chunk of an epoch, while a read waits for
       engine 0's core, which is answered status 1. A read of engine 0, a
       write to a context word and a read of the top while the reset is held
       are answered status 1, and the word is unchanged afterwards.
       ``PASS_COUNT`` of engine 0 reads 0 in the first ring cycle after the
       release. Registers read their reset values, while contexts, the
       history, the sums of a complete, an interrupted and an untouched pass
       and a code word equal the model's. A write to the top in the first
       ring cycle after a second core reset is served and read back.
   * - ``core_rst_n``
     - ``ring_registers``
     - A core reset of 13.5 ns (16.6 wide-mode core cycles) while a read of
       ``ENGINE_INFO`` is on its way from engine 1's ring side, which misses
       the reset, to its core, which sees the request within 32 core cycles
       of the release: the read is answered status 1, not with the data of
       the read before it. With the set condition of the handshake's
       ``answer_out`` inverted by hand in the RTL, that read was answered
       status 0 and the case failed.

These are not covered:

* A release inside the setup window of the ring reset synchronizer, which
  ends the reset one edge later, is not simulated.
* A write that reaches the core just before the core reset is asserted, and
  is done although answered with status 1, is not checked, because the
  window is a fraction of a ring cycle wide.
* A core reset in the last chunk of an epoch, where the loop processor has
  already updated the slots stored before the reset, is not run: the model
  runs the loop processor only at the end of an epoch.

PPS strobe
----------

In every case the testbench checks ``pps_out`` against ``time_out`` and
against the PPS enable (``CONTROL`` bit 5) that the host has written. Each
pulse must rise on the core clock edge at which ``time_out`` shows a new
second, one more than the last, and must last eight core cycles of the mode.
Whether a new second must start a pulse depends on the enable over the four
core cycles before it, which hold the cycle in which the seconds field
increments:

.. list-table::
   :header-rows: 1

   * - Enable over the four cycles before the new second
     - ``pps_out`` with the new second
   * - set
     - must rise, unless the new second comes within 200 ns of the response
       to a write of ``TIME_SET`` or ``TIME_STEP``
   * - clear
     - must not rise
   * - unknown
     - may rise or not, and a pulse that rises is held to the same edge and
       width

The testbench follows the enable from the ``CONTROL`` writes to the top that
pass ``ring_in``. A write may take effect at any cycle from its first flit to
its response, since the interface gives no latency for it, so the enable is
unknown over that span. It is clear from reset, and a core reset clears it at
once. A write answered with a
status other than done leaves it as it was. In release 1.0 the strobe has no
enable, and the testbench of that release requires a pulse with every new
second.

The case ``pps_enable`` runs with the converter in reset and ``TIME_INC`` at
2^39 (2^-25 s, 128 units of the lowest bit of ``time_out`` a wide-mode
cycle). Each crossing is placed by a ``TIME_SET`` some cycles before a whole
second.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - ``ID`` polled at the start and read at the end
     - the ``ID`` of the release whose cases these are
   * - the enable clear from reset, a crossing 2,000 cycles after a
       ``TIME_SET``
     - ``pps_seen 1 0``: ``time_out`` shows the new second, and no pulse
   * - ``CONTROL`` written with bit 5 and read back, then 150 ring cycles
       without a crossing
     - ``pps_seen 0 0``: setting the enable starts no pulse
   * - a crossing 2,000 cycles after the next ``TIME_SET``
     - ``pps_seen 1 1``: a pulse with the new second, eight cycles wide
   * - 16 attempts, each setting the enable, writing ``TIME_SET`` and
       clearing the enable with ``write_spaced`` 50 ring cycles after the
       ``TIME_SET``
     - ``pps_sweep end 3 1``, and every pulse eight cycles wide
   * - steps from 40.5 s: forward by 0.75 s with the enable set, then forward
       by 1 s, back by 0.5 s and forward by 1.5 s, then forward by 0.75 s with
       the enable clear
     - ``pps_seen 0 1`` after the first step, whose pulse rises with the new
       second that the step shows, ``pps_seen 0 0`` after the others, and
       ``TIME_NOW`` at second 44

The two writes of an attempt take the same path to the same register block,
so the clear lands about 50 ring periods, 1,228 wide-mode cycles, after the
set. The crossings of the attempts are placed 1,196 to 1,256 cycles after the
set, 4 cycles apart, so they move across the cycle in which the clear lands.
An attempt gives a pulse when the clear lands after the cycle in which the
enable is taken, so the pulses come first. Counted from that cycle, the last
attempt with a pulse had its clear land 1 to 5 cycles later and the one
before it 5 to 9 cycles later, allowing one cycle for the crossing of the ring
clock into the core clock. The pulse rises 3 cycles after that cycle and is
high for 8, so the earlier of the two clears lands while the pulse is high.
On the RTL of release 1.1 the first 8 attempts gave a pulse and the other 8
none, with seeds 1 to 5. The first RTL of the release, which took the enable
two cycles later, gave 7 and 9, and the copy of it below whose enable gates a
running pulse showed the overlap, with pulses of 6 and 2 cycles in those two
attempts.

The case was run once on each of five broken copies of the first RTL of
release 1.1, each in a copy of the tree outside the repository, with
``make bench BUILD=<copy>/build BENCH_CASES=pps_enable``. Each failed:

.. list-table::
   :header-rows: 1

   * - Change to the RTL
     - First failure
   * - enable ignored (the timescale's ``pps_enable`` input tied high)
     - pulse at the crossing with the enable clear
   * - enable gates the pulse while it runs (``pps_remaining`` counts down
       only while the enable is set)
     - pulses of 6 and 2 core cycles in the sweep
   * - setting the enable starts a pulse
     - a pulse 2.1 us after the last new second
   * - ``CONTROL`` bit 5 not stored
     - ``CONTROL`` read back without bit 5, and no pulse with the enable set
   * - ``ID`` of release 1.0
     - the poll of ``ID``

A sixth copy, whose core reset leaves ``CONTROL`` bit 5 set, passes
``pps_enable`` and fails ``reset_core``, which sets the bit before its core
reset and reads ``CONTROL`` as 0 after it. The timescale's unit bench drives
the enable directly: clear at a crossing, set between crossings, and cleared
two cycles into a pulse. It fails with the enable ignored and with the
gating of a running pulse above. The sign-off command's mutant draw on the
testbench and cases of commit e0edf6e (``--only
lock,design,bench,coverage,mutants``) caught 27 of 30 and 15 of 20, and drew
no mutant in the enable or in ``ID``, and neither did the draw of run 015
on the final RTL. Its twelve bench runs took 26.5 s together, of which
``pps_enable`` took 0.6 s.

These are not covered:

* At the ports, the cycle in which the enable is taken is known only to the
  span of a ring write and the four cycles before a new second, so the bench
  would pass a strobe that takes the enable a few cycles early or late. The
  timescale's unit bench pins it: after a set of the timescale it finds the
  edge at which its model's seconds field increments, then repeats the set
  twice, once with the enable set only in the cycle that ends at that edge
  (a pulse must follow) and once with it set in every other cycle (none may
  follow). The first RTL of release 1.1 took the enable two cycles after the
  increment, and failed both runs; the RTL now carries it from the
  increment cycle in two stages, and passes.
* The enable is changed only in wide mode.
* A core reset during a pulse is not run with the enable.
* At the top, ``TIME_STEP`` steps across a second are run only in wide
  mode, in ``pps_enable``, with the timescale a quarter of a second or more
  from a whole second before and after each step. One clock filter step
  crosses a second, at the first epoch end of ``workload``: forward, from
  about 0.06 s before the second to about 0.06 s after it, with the enable
  clear, so the testbench requires no pulse. No case runs a clock filter
  step across a second with the enable set. A step that lands in the same
  cycle as a carry of the increment is not run anywhere. The timescale's unit bench has a forward step across the second
  and, in both modes, a ``TIME_STEP`` and a clock filter step back across
  the second just crossed (see Switches and steps at a crossing).
* A step back that lands within eight cycles of the crossing before it, so
  that the next crossing comes while the pulse is high, is run only in the
  timescale's unit bench (see Switches and steps at a crossing).

Switches and steps at a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A switch of the core clock's source changes the count's increment four edges
ahead of ``time_out`` and corrects ``time_out`` on the first five new edges,
so near a crossing the count and ``time_out`` can reach the second at
different edges, and on a switch to ``pll_hi`` the count can cross the same
second twice. The timescale's unit bench (``make unit-timescale``) sweeps
both directions over every edge from 20 before the crossing that the old
mode would make to 11 after it, with each dead time that the specification
allows (3 and 4 ``pll_hi`` periods to ``pll_hi``, 2 to 4 to ``pll_lo``), the
measured dead time arriving 2 to 5 edges after the first new edge, and two
phases of the count within an increment: 512 switches to ``pll_hi`` and 768
to ``pll_lo`` (464 and 696 in run 020, whose sweep ended 8 edges after it). For every switch it requires:

* exactly one rise of ``pps_out`` for the second, and a pulse of eight core
  cycles,
* the rise on the edge at which ``time_out`` first shows the new second, and
  ``time_out`` showing it exactly once,
* where the count's last crossing is not among the edges that ``time_out``
  shows corrected (three before the first new edge to four after it), the
  rise three edges after that crossing, as outside a switch.

It also steps the timescale back across the second it has just crossed, by
``TIME_STEP`` and by the clock filter, in each mode, and requires one new
pulse of eight cycles three edges after the count crosses the second again,
with ``time_out`` showing it.

The case ``pps_switch`` runs the same switches through the top-level
testbench, with the converter in reset and ``TIME_INC`` at 2^39. In each of
eight attempts the host sets the time in narrow mode and requests wide mode
50 ring cycles after the set, with the crossing placed one narrow cycle
later in each attempt. From release 1.4 nine more attempts set the time in
wide mode and request narrow mode 50 ring cycles after the set, which puts
the first ``pll_lo`` edge 1,228 wide cycles after it, with the crossing
placed two wide cycles later in each attempt. With seed 1, and equally with
seeds 2 to 7, ``time_out`` showed the new second 0, 0, 1, 1, 2, 3, 3, 4 and
4 edges after the first ``pll_lo`` edge, so that every edge that carries the
switch's correction is met. The testbench's own checks apply: a pulse with
each new second on ``time_out`` and eight core cycles wide, and ``pps_seen 1
1`` after each attempt. ``ID`` is read last, so that a failure of the strobe
comes first in the log. No attempt lets the pulse rise before the first new
edge, because it would then span both modes and the dead time, which the
testbench does not accept as eight core cycles. Two wide cycles before the
first narrow attempt the new second already comes on a wide edge.

.. list-table:: PPS at a switch, seed 1 (run 020)
   :header-rows: 1

   * - RTL
     - Unit bench, switches with one pulse at the new second on ``time_out``
     - ``pps_switch``
   * - release 1.2
     - 400 of 464 to ``pll_hi``, 288 of 696 to ``pll_lo``
     - fails (19 errors), the first at attempt 1: ``pps_out`` rose before
       ``time_out`` showed the new second, then pulses of 10.6 ns and
       12.2 ns in attempts 3 and 4
   * - release 1.3
     - all 1,160
     - passes, 46.0 us simulated

On release 1.2 the unit bench saw pulses of 11 to 15 cycles in the 32
switches to ``pll_hi`` whose first edge came in the crossing's cycle or the
cycle before, a rise one to three edges away from the new second on
``time_out`` in the 32 whose first edge came one or two edges after the
crossing, and a rise one to five edges after it in the 408 switches to
``pll_lo`` from 14 edges before the crossing to 2 after it. Both runs on
release 1.2's RTL are made by ``make ECO=pps_once eco-reproduce``, which runs
the tree's ``pps-switch-earlier`` on a copy of this checkout's RTL, release
1.2's, and passes only if the unit bench fails with a stretched pulse and
``pps_switch`` fails first on a PPS error. On release 1.3 the rise came from two edges before to six edges
after the count's last crossing, where that crossing was among the corrected
edges. ``pps_switch`` passed with seeds 1
to 60, and failed on release 1.2 with seeds 1 to 12.

The ECO's own sign-off configuration ran ``pps_switch`` in place of
``code_wrap_narrow``, since the sign-off command takes twelve runs, and the
block's configuration now does the same. Its
coverage and mutant checks of release 1.3's RTL gave 98.9% of lines and 98.2%
of branches and caught 27 of 30 and 16 of 20 mutants, with the survivors of
release 1.2 (run 023). The draw put one mutant in the new logic of the
timescale, the first pulse decision inverted (control mutant 91), and
``pps_switch`` caught it. A development run of the same checks on an earlier
layout drew none there. The unit bench's sweep remains the new logic's main
test.

The unit bench also runs these, each checked against the reference count
and against a pulse rising with every new second on ``time_out``:

.. list-table:: Further timescale runs, seed 1
   :header-rows: 1

   * - Runs
     - Result
   * - switch sweep to 11 edges after the crossing, so that the first new
       edge comes while the pulse is high (112 switches to ``pll_hi``, 168
       to ``pll_lo``)
     - pass, every pulse eight core cycles
   * - ``TIME_STEP`` and clock filter step back landing 1 to 10 edges after
       the crossing and returning to the second 1 to 10 increments later,
       40 in each mode
     - pass, 12 in each mode give one pulse started again
   * - step forward across the second, step forward to below it, and
       ``TIME_STEP`` and clock filter step back across it, landing from 6
       edges before the first new edge of a switch to 8 after it (270
       switches to ``pll_lo`` and 180 to ``pll_hi`` of each)
     - pass
   * - ``TIME_SET`` below the second at the same places
       (``timescale_set_tb``)
     - pass, 270 sets in switches to ``pll_lo`` and 180 to ``pll_hi``,
       each with ``time_out`` on the reference count

Until release 1.4 a ``TIME_SET`` that reached the count from three edges
before the first new edge to one after it left ``time_out`` off the set
value plus the time since the set by the part of the switch's step that
fell before the set, 14 to 49 units of 2^-32 s (3.3 to 11.4 ns) on a switch
to ``pll_lo`` and 3 to 25 units on a switch to ``pll_hi``. A set two to four
edges after the first new edge that came before the measured dead time left
one ``TIME_INC`` of it, and in 48 of the 270 sets in a switch to ``pll_lo``
``time_out`` showed the new second after the set with no pulse. The
timescale now takes a step of only the new increment and one change of
increment for each old increment added since the set, starts the
correction of ``time_out`` again from zero on the edge that shows the set,
and drops the measured dead time of a switch that the set has overwritten.
The same bench on the earlier RTL (``RTL_ROOT``, seed 1) still fails with
these figures: 162 of the 270 sets to ``pll_lo`` and 117 of the 180 to
``pll_hi`` kept ``time_out`` on the reference count.

The model's tests (``make model-test``) give the same rules at the cycle
level. The model's switch timeline takes a step or a set on any edge, and
the tests require its ``time_out`` to equal the specification's real time
for a set, a step forward across the second, a step forward to below it and
a step back across it, each from six edges before the first new edge to
eight after it in both directions. They require a pulse for each new second
on ``time_out``, which starts its eight cycles again where the second comes
within eight cycles of the rise, and a pulse that spans the first new edge
in both directions. A set in the switch drops the dead time payment. A copy
of the model whose set left the step whole failed the set's test, and one
whose crossing while the pulse is high started nothing failed the step back
test.

Three checks of the specification's rules for ``pps_out`` in a switch
cannot be made with the top-level testbench as it stands, which is locked:

.. list-table::
   :header-rows: 1

   * - Check
     - Why the top-level testbench cannot make it
     - Where it runs
   * - a pulse that spans the first new edge of a switch
     - every pulse must last eight core cycles of one mode
     - ``timescale_tb``, switch sweep to 11 edges after the crossing
   * - a step back within eight cycles of the crossing before it, which
       starts the pulse's eight cycles again
     - the pulse is then longer than eight cycles
     - ``timescale_tb``, step back near the crossing
   * - a ``TIME_STEP``, clock filter step or ``TIME_SET`` that lands while
       a switch is on its way
     - the host makes one request at a time, and a ``CONTROL`` write is
       answered about 37 ring cycles after its first flit, by which time
       the switch it requests is over when capture is stopped. Each step
       or set also stops the time reference, which starts again only
       from the value that ``time_out`` then shows.
     - ``timescale_tb`` (steps) and ``timescale_set_tb`` (sets), from six
       edges before the first new edge to eight after it

Each new check was seen to fail on a copy of the RTL outside the repository:

.. list-table::
   :header-rows: 1

   * - Copy
     - First failure
   * - a crossing while the pulse is high starts no new pulse
     - step back near the crossing, 28 of 40 in each mode: the pulse ends
       after eight cycles where ``time_out`` showed the second again
   * - the pulse's count held during the switch's first cycle
     - switch sweep, first new edge 4 edges after the crossing: pulse high
       for 1 cycle
   * - ``TIME_STEP`` dropped while the switch's correction runs
     - step forward across the second in a switch: ``time_out`` 3979 units
       off after the sixth new edge
   * - the pulse decision of the first new edge taken from the following
       edges' correction (``pulse_start`` always ``lead_pulse``)
     - ``pps_switch``, first switch to ``pll_lo``: ``pps_out did not rise
       with second 40 although the PPS enable was set``, and the same in
       the second attempt (6 errors, all in the switches to ``pll_lo``)

These are not covered:

* A pulse that spans a switch, from a crossing a few cycles before the first
  new edge, is not placed at the top, because the testbench requires eight
  cycles of one mode. The unit bench counts its eight core cycles.
* A step back whose second returns while the pulse is high is not placed at
  the top, because the testbench requires eight cycles. The unit bench runs
  it.
* A ``TIME_SET`` or step in a switch is not placed at the top. The
  testbench does not require a pulse within 200 ns of the write's response,
  and takes its time reference anew after each set, so it could not see the
  set's miss there.
* ``pps_switch`` runs switches to wide mode only. The switches to narrow
  mode near a crossing, where release 1.2 pulsed after the new second, are
  run in the unit bench alone.
* At the top the attempts of ``pps_switch`` are placed to a narrow cycle
  either way by the ring's crossing into the core and the seed's ``pll_lo``
  phase, so which attempt meets the switch's first edges varies with the
  seed.

Responses, sum window and changes with capture stopped
-------------------------------------------------------

The outcomes that the interface gives for responses, for the sum memories'
window and for a mode change with capture stopped are checked in three of the
cases, and the steps across a second in ``pps_enable`` (see PPS strobe).
From release 1.4 the two code-wrap cases also check which word of a chunk
gives ``EPOCH_TIME``, and ``workload`` checks that the clock filter's steps
reach the timescale. Each check was run once on a broken copy of the RTL, in
a copy of the tree outside the repository, and failed there.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Broken copy
     - First failure
   * - ``ring_registers``
     - Writes to ``ID``, ``EPOCH_COUNT``, ``EPOCH_STAMP``, ``EPOCH_TIME``,
       ``GAP``, ``CLOCK_STATE`` and ``TIME_NOW`` answer status 2 with the
       data written, and each register then reads as before. Writes to a
       ``HISTORY`` and a ``SUM`` word answer status 2 with the data written.
       ``CLOCK_MEAS``, ``TIME_SET`` and ``TIME_STEP`` read 0, and a write
       with hop count 9 answers status 3 with its data.
     - read-only flag of the register targets held at 0
     - the write to ``ID`` answered status 0 (7 errors)
   * - ``pps_enable``
     - steps across a second
     - crossing flag held clear for six cycles after each ``TIME_STEP``
     - no pulse after the step of 0.75 s
   * - ``pps_enable``
     - steps across a second
     - crossing flag also set where the seconds field moves on by one from
       the step's own seconds
     - a pulse with the step of one second
   * - ``workload``
     - In the odd turnarounds T1 to T15 of chunk 0, a read of the sum that
       the turnaround writes last, in its cycle 46: tap ``k``, antenna 1, of
       engine ``6 - k`` in the slot that it stores. The reads reach the sum
       unit in cycles 15 to 43, so each must return the new sums.
     - sum window never open (``sum_reserved`` held at 0)
     - the eight reads returned 0, the memory's content before the stores
   * - ``mode_round_trip``
     - After the round trip, with ``EPOCH_CHUNKS`` at 0x0202, one wide
       chunk, then a change to narrow with capture stopped (``STATUS``, the
       dead time against ``time_out`` and 0 in ``GAP`` bits 31:0), then one
       narrow chunk. ``EPOCH_COUNT`` stays 3, and the prompt sums of the
       eight channels that stand still equal those of one chunk.
     - no new epoch after a change with capture stopped
     - ``EPOCH_COUNT`` 4, and prompt sums of two chunks
   * - ``code_wrap_wide``, ``code_wrap_narrow``
     - A ``TIME_SET`` to 256 s a quarter of the way into chunk 2, the first
       chunk of the second epoch, after its first word and before its last.
       Once two epochs have ended, ``EPOCH_TIME`` reads 0 in its seconds
       field: the time of the chunk's first word, from before the set
       (Mica-BB specification, Chunk control).
     - chunk control's first-write flag held at 1, so that the chunk's time
       is taken again at every word
     - ``EPOCH_TIME`` seconds 256, in both cases (1 error each)
   * - ``workload``
     - Before capture starts, a bias measurement of 0x80012345 (about
       -0.5 s) with ``GB`` of 0x4000 and ``GD`` of 0x0800, and a
       ``TIME_SET`` to 42 s and 0xF0000000 (0.9375 s). The clock filter
       then steps the timescale by about +0.125 s and +15.6 ms at the two
       epoch ends (Mica-BB specification, Loop processor, clock-bias
       filter), so ``TIME_NOW`` reads 43 in its seconds field after them.
       Without either step it would read 42, since the case simulates
       under a millisecond (741.7 us with seed 1, from 740.2 us before the
       two writes and the read were added).
     - reset condition of the clock filter's ``clock_step_valid`` register
       inverted, so that no step leaves the filter while the core is out
       of reset
     - ``TIME_NOW`` seconds 42, fraction 0xF010A14B (1 error)

In ``mode_round_trip`` capture runs for exactly one chunk each time. The host
stops it once ``PASS_COUNT`` of engine 0 shows that chunk's pass 8, a little
over half way into the next chunk, which is then discarded, and waits for the
chunk's last pass before the change. The still channels have no increments,
so the mode of a pass does not change their sums. The case's simulated time
grows from 197.6 us to 305.5 us, that of ``pps_enable`` from 70.8 us to
83.5 us and that of ``ring_registers`` from 164.1 us to 180.9 us, and that of
``workload`` stays 740.2 us. Counted in instructions of the testbench's
simulation (callgrind, on the cases of commits 41d39bb and 70a6b43), the
three cases cost 44%, 18% and 10% more. Their wall times on the shared machine
varied by up to 40% from one run of the same case to the next, so they are not
compared. The sign-off command's bench check on these cases (``signoff run
signoff/mica_bb.toml --only lock,design,bench -j 3`` at commit 460a23d) passed
all twelve runs with 33.3 s of RTL simulation against the 40 s allowed, on the
shared machine. A copy of the testbench that sends type 3 for
one address, run outside the repository, saw status 2 with the data flits
returned at the top and at engine 3. It also showed that a read of an
unmapped address of the top returns the value of the register whose address
has the same bits 5:0, or 0 where there is none (``ID`` for 0x0040,
``SIGNAL_A[0]`` for 0x0028), data that the interface leaves undefined.

These are not covered:

* A request of type 3 is not sent by any case. The testbench forms flit 0
  from a read or write flag, so it can send types 0 and 1 only.
* The data flits of a read answered with status 1 or 2, which the interface
  leaves undefined, are not compared. The testbench checks the data of every
  write response, whatever its status.
* A ring read that reaches the sum unit before cycle 4 of a turnaround, which
  is served at once, is not placed on purpose. The loop processor's wait for
  the window shows at no port.
* With capture stopped, only two changes are run: one in pass 5 of the last
  chunk of an epoch (``doppler``), and one between two chunks
  (``mode_round_trip``). A chunk that is waiting during the change, a pass
  under way at a change that leaves its epoch unfinished, a change that waits
  for an epoch end and whose capture stops first, and the count and
  ``EPOCH_STAMP`` after such a change with the converter running are not
  checked.

SRAM clock gates
----------------

From release 1.2 each SRAM is clocked only in the cycles in which its chip
enable is high. The memory models drive an unknown output after an edge with
the chip enable low, so that a reader taking the output in the wrong cycle
saw an unknown in releases 1.0 and 1.1. With the gates the macro sees no such
edge, and its output holds the last word read. A reader one cycle off now
takes a stale word instead of an unknown, which the cases catch only where
the stale word differs from the right one in a checked result. Every case
passed on the gated RTL. A copy of the RTL outside the repository, with the
sum memories' gate enable tied to 0, failed ``workload`` (534 errors) and
``sustained_wide`` (112 errors). ``test_mode`` holds the gates open, and no
case runs with it.

Clocks of the testbench
-----------------------

``pll_hi`` runs at 814.6 ps and ``pll_lo`` at 2,443.8 ps with a phase between
them that the case chooses through its seed. ``ring_clk`` runs at 20 ns.
``adc_clk`` runs as ``adc_rate`` sets it, starting in wide mode. The
converter's clock is slow by 20 ppm so that it drifts against ``core_clk``.

Mode-change test
----------------

``make mode-change`` runs ``tb/mode_change_tb.sv`` on the case
``mode_change``. The clocks are those above with seed 1. After the case's
script has set up 128 channels on three signals and released the converter,
the testbench waits twelve epochs for the loops to lock and reads every
context. It then changes the mode four times, to narrow and back twice, each
under full load: capture and all 128 channels run with both loops on, and ring
accesses follow each other throughout. Each change is requested by a
``CONTROL`` write, and the same request is written again once the source has
switched. The converter follows the source that ``STATUS`` shows.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
   * - every ring access during the whole run
     - answered within 1,000 ring cycles, with status 0
   * - ``core_clk`` at the glitch-free mux output
     - no phase shorter than the high phase of ``pll_hi``
   * - ``time_out`` against a count of ``TIME_INC`` on every ``pll_hi`` edge
     - spread of at most 3 ns from the request of a change until its
       third epoch
   * - a change
     - complete within 400 us and one epoch of its request, then ``STATUS``
       shows the new source and no change under way
   * - code phase of eight channels across a change, from the phase history
     - the step that the rates and ``GAP`` predict, within twice the spread
       of the steps on either side plus 16/2048 chip
   * - differenced phase of the same channels after a change
     - within four times its spread before the change plus 512
   * - lock flags of the eight channels from the switch to the third epoch,
       and of all 128 channels before the first change and three epochs
       after the third epoch of each change
     - set on every read
   * - every context word read
     - equal, bit for bit, to a state of that channel's context that the
       model gives for the same samples and can be in the memory at the time
       of the read

For the context check the testbench logs every converter edge with the line
it drove, the epoch count and ``GAP`` of each change, and every context read
with its start and end. At the end it writes the chunks that capture took,
each 1,024 edges from the first edge after the converter reset, and after a
change from the edge nearest the last kept sample plus ``G`` periods of
``pll_hi``, and runs ``model/mode_change_check.py`` on the log. The model
replays these chunks and each change, with the advance ``A`` from ``GAP``, and
keeps every state of every context with the earliest and latest time of the
write that makes it. Slot ``s`` stores in turnaround ``T(s+1)``, from
``576 * (s + 1)`` core cycles after the chunk's last sample to 128 core cycles
and four converter periods after that. The loop processor's write and the
advance come between two stores. A read passes when it equals a state that
can be in the memory during the read, mostly one state and at most four, and
no state older than one that an earlier read of the same word returned.

Lost writes
~~~~~~~~~~~

Of the 3,378 context reads of the test (``make mode-change`` at commit
6327311), 446 have two to four states in their window, and 194 equal an older
state than the newest one. Such a read would
pass as well if the newest write had been lost. The loss does not stay
hidden, because every write to a context in this test starts from the
memory's content: a pass store, the loop processor's update and the advance
each read the word before they write it, and the ring writes contexts only
during the setup. A lost write leaves the channel behind the model from then
on, so the next read of the word equals no state.

``make mode-change-bad`` shows this. It runs the test with ``+lose_read=400``:
from the start of the 400th context read on, the testbench undoes the next
write to that read's word in the memory model, so that the channel loses one
store inside one chunk. The target passes only when the model check reports
reads that equal no state and the test fails. In its run the undone write was
a store of channel 67, word 1, at 2,645.6 us, 0.55 us after read 400 of the
same word had started, which passed. The next read of the channel, 148 us
later, and 47 more equalled no state, and the channel's lock flags were
found clear from the first change on. ``make mode-change`` at the same
commit passed with the figures of run 007. The planted loss reaches into
the RTL's memory models, so the netlist runs cannot take it.

The context check still cannot see:

* a read answered with an older state than the memory held, where both can
  be in the memory during the read, such as a read that misses a store it
  should follow;
* a write that lands later than it should but inside its window, which for a
  store is 128 core cycles and four converter periods wide;
* a lost write whose value equals the word that it replaces;
* writes after the last read of their word, in the lock read that ends the
  test.

Epoch length and spacings of the case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock flag check needs the code discriminator ``D`` inside the code lock
bound of 1/4 (Mica-BB specification, Loop processor) in every epoch that a read sees, so
``D`` must stay about four standard deviations inside it. The case runs
epochs of 24 wide or 8 narrow chunks, 196 us in both modes, and tracks GPS
L1 C/A and BeiDou B1I at ``spacing`` 4 (1/4 chip) and Galileo E1 at
``spacing`` 1 (1/16 chip). The figures below come from the reference model on
the case's signals.

Spread with the epoch length. In an epoch of one wide chunk, 8.5 chips of a
1.023 Mchip/s code, ``D`` of GPS L1 C/A has a standard deviation of 0.30 at
the half-chip spacing. Most of it is the partial correlation with Galileo E1,
which shares the carrier, and of the code with itself over so few chips. Both
grow with the signal, so a stronger signal does not help (0.31 at 1.5 times
the amplitude). The spread falls with the square root of the chips in an
epoch, and four standard deviations within 1/4 need
``(4 * 0.30 / 0.25)^2 = 23`` wide chunks. A narrow chunk covers three times
the chips, so 8 narrow chunks match 24 wide ones.

Steps of the sample grid. A chip is exactly 120 wide or 40 narrow samples (60
and 20 for B1I), so ``D`` moves in steps of its slope times a sample. The loop
holds ``D`` on the step nearest zero, up to half a step away, and after a
switch it can start one step further out for a few epochs, since a step is
wider than its correction per epoch. In narrow mode the steps are 0.12 for
GPS and 0.19 for B1I at the half-chip spacing, and 0.34 for the BOC
discriminator of E1 at 3/16 chip, which then cycles between 0.17 and -0.17.
At the case's spacings they are 0.08, 0.12 and 0.18.

Pull-in. The case starts channels up to 0.3 chip off. The code loop moves
about 1/16 chip an epoch while ``D`` is saturated, and the model has every
code flag set from the ninth epoch on, so the first lock read waits twelve.

With one-chunk epochs and the spacings of the other cases the model set the
code flag of as few as 6 of 128 channels in one epoch, 77 on average before
the first change, and every context that the RTL returned equalled the
model's.

Checks beyond the testbench
---------------------------

Seven checks of the project's own cover what the sign-off command does not.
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
     - Runs the top's routed netlist with the engines' routed netlists in
       four states from an unknown state, once for each reset released
       first, through epochs with the loop processor and both modes, and
       fails on any unknown ``pps_out``, ``ring_out_valid`` or ``time_out``
       bit at any sample, or ``ring_out_data`` while valid (see Four-state
       runs). ``make four-state-rtl`` runs the RTL the same way.
     - ``four-state-bad``: the ring reset is never asserted, and in a second
       run the code of the set-up channel is never written.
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
   * - ``make power-windows``
     - Runs each power case on the RTL with ``+verbose`` and derives its
       window from the response before ``release_adc`` and the chunk count,
       which must equal the window of ``signoff/power/`` within 0.5 ns and
       hold no ring access. Each power run checks its own netlist run alike.
     - ``power-windows-bad``: the wide window moved by one chunk period, and
       a read moved into the window.
   * - ``checks/power_units.py``
     - Rolls up a power run's instance table by unit, SRAM type and clock
       tree, with the fixed SRAM power and the engines, and requires the
       totals and the clock, sequential, combinational and macro parts to
       equal the report's. ``make power`` runs it on every power run.
     - ``power-units-bad``: a copy of the table with a line cut short, one
       with an SRAM's power doubled, and a run without the table.
   * - ``make views-read``
     - Reads each level's LEF, Liberty and hand-off constraints back in the
       router for every mode and corner, as the chip will (see Hand-off
       views read back).
     - ``views-read-bad``: the top's LEF without ``ring_out_valid``, its
       Liberty with ``pps_out`` renamed, and its constraints with an output
       delay on a port that does not exist.

Their weaknesses, all known and not yet covered:

* The scan shift runs on copies of the kit's cell models with the timing
  checks taken out and a 20 ps clock-to-output added, and the LVT and SLVT
  cells are renamed copies of the RVT models. Clock skew and shift hold are
  left to the timing checks. ``scan_en`` stays high, so no capture cycle is
  run, and the expected lengths come from the chain lists, so a stitch that
  the list records faithfully is not questioned.
* The gaps of the four-state runs are listed under Four-state runs.
* Flat timing and the target checks read the flow's parasitics, not the
  sign-off command's own extraction, and 473 drivers of the flat top have no
  parasitics (38 in each engine, as in the engine alone). Clock figures are
  nominal, midway between early and late arrival. Utilization is held to the
  band that the floorplan checks accept.
* The window check takes the converter's release from the printed time of
  the write before it, which the testbench's code puts in the same ring
  cycle, and places the chunk boundaries within one converter period of the
  release. It does not look at the capture itself, and it checks one seed.
* The roll-up takes its clock, sequential and combinational groups from the
  power check's own session log, so it repeats that grouping rather than
  judging it. The SRAM clock-pin figure uses the mean of the Liberty energy
  table, which is flat in these views.

Hand-off views read back
------------------------

``make views-read`` reads the views of both levels in openroad, one session
for each level, mode and corner and two sessions each. The first places the
level as a macro from its LEF and the mode's Liberty in a wrapper netlist,
which instantiates it once with every port tied to a port of the same name,
and times it under the mode's hand-off constraints for that corner. The
second reads the level's final netlist under the same file unchanged. The
check fails when:

* a port of the final netlist is missing from the LEF, the Liberty or the
  linked instance, or differs there in direction or bus width
* a session logs any warning or error, "not found" included, beyond the
  kit's own Liberty warnings and its filler and tap cells without Liberty
* a session ends early or leaves a section of its report unwritten
* either session finds no setup or no hold path.

The hand-off files are written from the final netlist, so most of their port
delays count from a register's clock pin inside the block
(``-reference_pin``), and a few lines name its cells and pins. A timing
model has neither, so the macro session reads the file in the form that
applies at the model's pins. The reference pin is dropped, a clock generated
inside the block is created on the block's pin of its source, and every
line that names the block's own pins or cells is left to the netlist
session. The split is made by ``checks/views_read.py``, which fails on a
command that it cannot read, and the summary gives the count of each kind.
The engine has no generated clock.

The check does not judge slack. Without the reference pins the macro
session counts the port budgets from the clock at the port, not from the
mean arrival at the registers, so its slacks are not the block's. The
netlist session reads no parasitics.
``make views-sdc`` compares the hand-off files with the project's
constraints, and only sign-off judges the block's timing. The unconstrained
endpoints and inputs without a delay that ``check_setup`` reports are
printed and not judged. They include the reset inputs, which carry only a
maximum delay, and the clock inputs that a mode does not use. The check does not read the GDS, the SPEF or the
LEF's geometry, and it does not compare the Liberty's arcs with the
netlist's timing.

Four-state runs
---------------

Every register and SRAM word starts unknown. All three resets are held for 8
ring cycles with every clock running and are then released one at a time, 8
ring cycles apart, in the order of the run. From the first release on, the
outputs are sampled at every falling edge of ``pll_hi``, which is three
samples to a narrow-mode core cycle. The first ring access comes in the first
ring cycle after the last release. Where the ring is released first, a read
of the top and one of engine 7 are sent while the core is still in reset and
must be answered with status 1.

The host then sets up one channel and leaves the contexts of the other 127,
the rest of the code memories, the sums and the history at their unknown
power-up content. It writes the time 512 units of 2^-32 s before a second,
one chunk to an epoch in both modes, signal type 0 (``SIGNAL_A`` and
``SIGNAL_B`` as in the bench cases), the four quarters of word 0 of code 0,
both context words of channel 0 (enabled, code 0, chip index 100, so its
window lies in that word), the carrier and code gains, ``GB`` and ``GD`` of
0x4000 and 0x1000, and a bias measurement of 0x1000. It then sets
``CONTROL`` with capture and all three loops on and holds ``adc_rst_n`` for
16 ring cycles, so that capture starts at the end of that reset. Once
``EPOCH_COUNT`` reads 1, ``CLOCK_STATE`` must read a bias of 0x400 and a
drift of 0x100, and channel 0's history entry and both context words must
read back with every bit known. The history memory holds nothing known
until the loop processor writes it, so a known entry shows that the loop
processor ran. After its last mode change each run writes the time again, so
``pps_out`` pulses once in each mode, and each pulse must last eight core
cycles of its mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Released in order
     - Modes
     - ``pll_lo`` phase
   * - ``core_first``
     - ``core_rst_n``, ``adc_rst_n``, ``ring_rst_n``
     - Starts wide. The change to narrow mode is requested after the first
       epoch and taken with capture running at the end of the second, with
       the rate check, the capture restart and the loop processor's advance
       of every channel. ``CLOCK_STATE`` then reads a bias of 0x100, and the
       second epoch's history entry is read.
     - 0.9 ns
   * - ``ring_first``
     - ``ring_rst_n``, ``core_rst_n``, ``adc_rst_n``
     - as ``core_first``
     - 1.7 ns
   * - ``converter_first``
     - ``adc_rst_n``, ``core_rst_n``, ``ring_rst_n``
     - Switches to narrow mode with capture stopped before the set-up, runs
       one narrow epoch, then stops capture and switches back to wide mode.
     - 0.3 ns

``four-state-bad`` runs ``core_first`` with ``ring_rst_n`` never asserted,
which must give an unknown ``ring_out_valid``, and ``converter_first``
without the code writes. Channel 0's window then comes from the code
memory's power-up content, so its narrow-mode sums and the loop processor's
results for it are unknown. That run must first report an unknown
``ring_out_data``, and only after ``EPOCH_COUNT`` has read 1. Both did, the
second at the read of the history entry.

The figures below are those of ``make four-state``, ``make four-state-rtl``
and ``make four-state-bad`` on the routed netlists whose MD5 sums begin
with ab56760b (``corr_engine``) and 3718286e (``mica_bb``). The runs of
each target go side by side with one simulator thread each. The RTL runs
give the same samples and read the same values on the ring.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
     - In narrow mode
     - After the first epoch
     - ``ring_out_valid`` high
     - Unknown
     - Gate-level wall time
   * - ``core_first``
     - 75,032
     - 27,917
     - 37,910
     - 11,784
     - 0
     - 135 s
   * - ``ring_first``
     - 76,652
     - 27,917
     - 37,909
     - 12,081
     - 0
     - 127 s
   * - ``converter_first``
     - 90,549
     - 76,848
     - 11,492
     - 14,287
     - 0
     - 103 s
   * - ``no_ring_reset`` (bad)
     - 2,284
     - 0
     - 0
     - 0
     - 2,284 ``ring_out_valid``, 2,214 each ``pps_out`` and ``time_out``
     - 33 s
   * - ``no_code`` (bad)
     - 80,458
     - 73,116
     - 5,133
     - 12,668
     - 25 ``ring_out_data``
     - 106 s

``make four-state`` took 2 min 17 s of wall time, ``make four-state-bad``
1 min 48 s and ``make four-state-rtl`` 4 s.

These are not covered:

* The netlists run with zero delay and without timing checks, so an unknown
  that clears between two samples is not seen.
* Only channel 0 is set up, and only its results are read. For the other
  channels the runs show only that their unknown contexts, windows and sums
  reach neither the control logic, nor the timescale, nor channel 0.
* The SRAM models take an unknown chip enable as no access, and the unknown
  code selects of the other channels give the code memories such enables. A
  read is harmless, but a write under an unknown enable would not be seen.
* The change to wide mode is taken only with capture stopped. No narrow
  epoch follows a change under capture, since the wide-start runs end after
  the advance.
* Apart from the power-on reset, only the converter reset that starts
  capture is run. Core and ring resets during traffic are left to the reset
  cases of the testbench.
* The converter clock runs at exactly 10 or 30 ``pll_hi`` periods, with one
  ``pll_lo`` phase to a run.
* ``test_mode`` stays low, and neither ``scan_out`` nor the engines' own
  outputs are checked.

Mutants that survive at the top
-------------------------------

The sign-off command's mutant draw on the top catches 27 of 30 mutants over
all modules and 15 of 20 in control logic, in run 012 of release 1.0 and
again, with the same numbering and the same survivors, at commits 028320e,
3580536 and e8e198b (``signoff run signoff/mica_bb.toml --only
lock,design,bench,coverage,mutants -j 4``). None
of the eight survivors was proved equivalent by the command, whose proof
stops after about a minute on a design of this size. In the release run of
release 1.2 (run 019) the draw, with the same numbering, caught 27 of 30 and
16 of 20: the command proved mutant 94 equivalent there, and the other seven
survived as below. Six of them change
nothing at the ports for any input, as argued below from the RTL. The other
two are counter bits that only a run far longer than the bench can reach.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
     - What would expose it
   * - 7: ``pass_count[16]`` of engine 3 stuck at 0
     - The bit first rises after 65,536 passes, which are 4,096 chunks or
       34 ms of wide-mode capture. The eleven runs of the bench simulate
       3.2 ms together.
     - A run of more than 4,096 chunks that reads ``PASS_COUNT`` at hop 4,
       about three minutes of RTL simulation.
   * - 108: bit 7 of ``chunk_index`` cleared at each chunk start in the pass
       scheduler
     - The index reaches 128 only in an epoch of more than 128 chunks. With
       an ``EPOCH_CHUNKS`` field of 129 the last chunk is marked before the
       bit is cleared, so only an epoch of 130 chunks or more (1.09 ms in
       wide mode) moves its end. Sign-off timed the eleven runs at 30.6 s
       and 31.4 s of RTL simulation in those two runs, against the 40 s
       allowed, and such a run takes 6 to 8 s more, so the bench leaves it
       out.
     - One epoch of 130 chunks, with ``EPOCH_COUNT`` read after its last
       chunk. A case of one wide epoch of 130 chunks of constant samples with
       no channel enabled, run outside the repository's cases, passed in 6 s
       on the RTL and failed under this mutant, where ``EPOCH_COUNT`` stayed
       0.
   * - 30: the gap toggle inverted between the two stages of the mode
       controller's monitor synchronizer
     - The controller reads the toggle only as ``gap_arrived``, the
       exclusive OR of two successive samples, which the inversion keeps, so
       ``GAP_WAIT`` sees every toggle at the same edge. The only other change
       is one extra pulse of ``gap_arrived`` in the first cycles after a
       core reset, while the controller is in ``IDLE``, where it is not read.
       The controller leaves ``IDLE`` only on a mode request, which takes a
       ring write.
     - Nothing at the ports. A probe of ``gap_seen`` shows the inversion.
   * - 93: ``write_now`` of chunk control not cleared by the core reset
     - A word that arrives in the last cycle before a core reset is then
       written into buffer 0 in the first cycle of the reset, since
       ``fill_buffer`` is already cleared. That content is never replayed. The reset also clears the
       pass scheduler and ``chunk_valid``, capture is off until the host
       enables it again, and a chunk is handed over only after all 512 of
       its words have been written, starting with a chunk-start word at word
       0 of buffer 0.
     - Nothing at the ports. Only a read of the chunk buffer between the
       reset and the end of the next chunk shows the extra word.
   * - 94: ``state == COMPUTE`` stuck at 1 in the operand selects of the
       loop processor's sum normalizer
     - The selects then also change in ``FETCH``, ``FILTER`` and ``IDLE``
       when the step count matches a product step. The normalized operands
       are read only by the multiplier and CORDIC starts of ``COMPUTE``, and
       the last cycle of ``FETCH`` (``fetch_done``) sets both selects ahead
       of the first product in either design.
     - Nothing at the ports. A probe of the selects shows it.
   * - 98: ``start_valid`` stuck at 1 as the load condition of
       ``plan_distance`` in the code unit
     - ``distance`` depends only on ``start`` and ``start_length``, which
       change only after a fetch, in the cycle that ``start_valid`` loads
       ``plan_distance`` anyway. From the first fetch after a core reset on,
       both designs hold the same ``plan_distance`` in every cycle, and
       before it ``plan_distance`` is not read, since its only reader waits
       three cycles after a ``start_valid``. The mutant is equivalent to the
       design.
     - Nothing.
   * - 105: ``~abandoned`` stuck at 1 in the ring handshake of engine 5
     - The mutant acts only when a response to an abandoned access arrives
       while ``request_seen`` is high again. An engine answers in the second
       core cycle after it starts an access, so ``request_seen`` would have
       to read high, low and high on three successive core edges. It is the
       output of a two-flop synchronizer, which a reset clears whole, and its
       input, the request level on ``ring_clk``, can rise again only after a
       ring reset and a new six-flit request, several ring cycles of 20 ns.
       The longest pause of ``core_clk``, the dead time of a switch, is a
       few nanoseconds (at most 3.95 ns in the mode-change test, run 007).
     - A register port that answers later than a ring reset and a new
       request take to pass the synchronizer, which no engine has. The top's
       ring node, whose register block can take longer, has its own
       handshake, which this mutant does not touch.
   * - 27: bit 1 of ``multiple`` stuck at 1 where the timescale's
       decrement reads it
     - The mutant acts only while a negative dead-time remainder is paid
       out in wide mode, where it gives two increments a cycle instead of
       none. A switch to ``pll_hi`` reports the count plus three, so its
       remainder is never negative. A switch to ``pll_lo`` leaves at most
       three to pay back, one a cycle from the cycle after its dead time
       arrives, in narrow mode, where the bit is 1 anyway. Even with a
       request back to wide mode already waiting, the mode controller turns
       in that cycle and the ``pll_lo`` enable falls at the second falling
       edge of ``pll_lo`` after it, so three narrow cycles pay the remainder
       before the first ``pll_hi`` edge. A core reset clears it.
     - A switch to ``pll_hi`` that reports a dead time below three. The
       timescale's unit testbench drives a dead time of two into a switch to
       wide mode and catches it, but the mutant draw of the sign-off command
       runs only the top-level testbench.

Release 1.1's draw
~~~~~~~~~~~~~~~~~~

The draw on the top of release 1.1 (``signoff/mica_bb_eco.toml``) numbers its
mutants anew, because the RTL differs. Its mutant 111 holds the comparison
``tick <= SUM_RESERVED_LAST`` of the pass scheduler at 0, so ``sum_reserved``
never rises, and the loop processor and the ring can then take a sum memory
in any turnaround cycle in which that memory has no load or store. In a chunk
that loads sums (every chunk of an epoch but the first) a load reads the
memory in one cycle, and its load beats take the I half of the output
register two cycles later and the Q half three cycles later. A ring read of
the same memory in the cycle right after the load replaces the register
before the Q half is taken, so the engine starts its pass from the Q sum of
the word that the ring read. With the window, a ring read waits until
turnaround cycle 46.

The mutant survived while the workload case read sums in turnarounds only in
chunk 2, which is the first of its epoch and loads zeros. The case now also
reads eight prompt sums of the last slot of chunk 0 in the turnarounds of the
even slots 0 to 14 of chunk 1, the last chunk of the first epoch, where sums
are loaded. The reads reach the sum unit between turnaround cycles 5 and 28, and
those values stay unchanged until that chunk's turnaround 16. In a copy of the
RTL with the comparison held at 0, run outside the repository, six of the
eight reads were granted in the cycle after a load of the prompt memory, and
the case failed with 5 errors in the final context and history reads of two
channels, since the corrupted prompt sums feed the loops. The case's simulated
time is unchanged (740.2 us).

The sign-off command's function checks of release 1.1 on the testbench and
cases of commit e8e198b (``signoff run signoff/mica_bb_eco.toml --only
lock,design,bench,coverage,mutants -j 4``) caught mutant 111 in the workload
case, with the same five errors, and caught 27 of 30 and 16 of 20 (15 of 20
before), with every other verdict unchanged. Their twelve bench runs took 32.3 s together
on a shared machine, of which the workload took 7.9 s.

Release 1.4
~~~~~~~~~~~

In the release run of release 1.4 (run 027) the top's draw caught 27 of 30
and 15 of 20, with control survivors 94, 95, 99, 106 and 108 and none proved
equivalent. The same checks alone at the same commit, with 4 jobs on an
otherwise idle machine (``signoff run signoff/mica_bb.toml --only
design,bench,mutants -j 4``), proved mutant 95 (``'state == COMPUTE'`` stuck
at 1 in the loop processor's ``first_select``) and the next draw, 110,
equivalent and caught 16 of 20; in the release run the proof of 95 ran beside
the deck check and did not end within the command's minute. Mutant 100,
chunk control's ``first_write`` stuck at 1, which takes a chunk's time at its
last word, survived a first draft of the release, since no case read
``EPOCH_TIME``; the code-wrap cases now catch it (Responses, sum window and
changes with capture stopped).

The engine's draw in run 027 caught 30 of 30 and 15 of 20. Mutant 102, which
``doppler`` caught in releases 1.0 to 1.3 (see Engine survivors), survives:
from release 1.4 the scheduler holds the engines' load pins behind its clock
gate after the control beat, so in pass 5 of the last chunk the mutated
engine reloads the same control word and no input at the top tells it apart.

In the release run of release 1.4 with its mends (run 029) the draws changed
with both netlists. The top's caught 26 of 30 (2 proved equivalent) and 15
of 20 (1 proved equivalent), with survivors 7, 13, 21 and 31 of all modules
and 92, 95, 100, 107 and 109 of control logic. The engine's caught 30 of 30
and 14 of 20, with control survivors 90, 96, 97, 104, 106 and 107. Survivors
92 and 97 leave the handshake's stale answer out, and 107 at the top its
abandoned access, which only a request held across the end of a core reset
or a ring reset during an issued access shows; ``ring_handshake_tb`` makes
both, while the locked testbench's cases do neither. Survivors 96 and 104
are of the kind of release 1.4's survivor 102. ``signoff/pending`` names
the cause of each.

In the release run of release 1.4 with the short core reset in
``ring_registers`` (run 031) the top's draw caught 26 of 30 (2 proved
equivalent) and 14 of 20; the engine's 30 of 30 (3 proved equivalent) and 15
of 20 (2 proved equivalent). Mutant 5, which inverts the set condition of the
handshake's ``answer_out`` in engine 1, is caught by that case. The top's
survivors of all modules are 7, 13, 21 and 26 (26 is of the kind of run
029's 31); of control logic 92, 95, 96, 100, 107 and 109. Mutant 96
(``'state == COMPUTE'`` stuck at 1 in the loop processor's
``first_select``) is the one that the command proved equivalent in run 030,
as the other 20 of the draw are the same; in run 031 its proof did not end
within the command's time, so it counts as a survivor. The engine's control
survivors are 90, 96, 104, 106 and 107; 97, the stale answer stuck at 0, is
caught by the short core reset.

In the release run with ``workload``'s check of the clock filter's steps
(run 032) the survivors and counts of the draws were those of run 031 but
for mutant 96. The top's draws caught 26 of 30 (2 proved equivalent) and 15
of 20 (1 proved equivalent: mutant 96, whose proof ended within the
command's time in this run); the engine's 30 of 30 and 15 of 20, with the
survivors of run 031.

Mutants that survive in the engine
----------------------------------

The sign-off command's mutant draw on the engine at commit 343eea0 leaves
these survivors. None was proved equivalent by the command. The reasons
below come from reading the RTL and the netlist, and each is a known
weakness of the tests.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - engine
     - early accept in the ring handshake
     - no legal input (see Engine survivors)
   * - engine
     - control write inverted for the antenna offset
     - no legal input (see Engine survivors)
   * - engine
     - ``store_valid`` inverted
     - no legal input (see Engine survivors)
   * - engine
     - bit 0 of the reset value of the clock gate's hold count
     - no legal input (see Engine survivors)

Engine survivors
~~~~~~~~~~~~~~~~

The engine's mutants run inside the top-level testbench, so the top drives
every engine input and reads the engine's outputs. The release 1.0 draw
(run 012) left six survivors in the engine. Two of them now fail the case
``doppler``:

* Mutant 23, bit 5 of the carrier phase inverted in the sample-1 phase. One
  channel of engine 0 puts the sample-1 phase of one word just below a
  sector edge while bit 5 of the word's phase is clear, so only the carry of
  the add decides the sector, and its sums are read.
* Mutant 102, the control write inverted for the carrier and code steps. The
  host stops capture and requests narrow mode in pass 5 of the last chunk,
  so the source switches while the passes go on. That pass must keep the
  wide steps of its control word, and the mutant takes the narrow bit from
  the idle load bus in mid-pass.

With these, the engine's sign-off function checks (lock, design, bench,
coverage and mutants) on commit 9a82625 catch 30 of 30 drawn mutants and 16
of 20 in control logic. No legal input at the top exposes the other four.
Each is listed below with the input that would expose it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the top cannot expose it
     - What would expose it
   * - 90, ``response_valid`` stuck at 1 in the handshake's ``accept``
     - The handshake takes the response one core cycle early, with the
       previous response's status and data. The engine's registers answer
       in the next core cycle, which replaces both. The ring side reads them
       two ring cycles (40 ns) after the acknowledge, through its
       synchronizer, and ``core_clk`` never stops that long while the core
       is out of reset. A core reset asserted between the two cycles can
       turn the design's status 1 into status 0 with the right data, and
       both are allowed, since a node answers status 1 only until the
       core's answer arrives.
     - A register port that answers two or more ring cycles after the
       request, or a core clock stopped for that long between request and
       response.
   * - 95, control write inverted as the condition of the antenna offset
     - The offset is loaded in every gated cycle but the control beat. The
       top drives the same control word on the load bus from the cycle after
       the control beat until the next turnaround, so the offset is right
       from the second cycle after that beat, long before the pass starts.
       It never changes during a pass, because the top changes the control
       fields only in a turnaround, and a mode change keeps them.
     - A load bus that carries other data while ``load_valid`` is low, as a
       testbench of the engine alone can drive it.
   * - 104, ``store_valid`` inverted
     - No pin of the top reads ``store_valid`` or ``store_addr``. The top
       takes store beats at fixed cycles of its turnaround timetable, so
       their data are checked, but not the flag.
     - A check of ``store_valid`` against every swap beat two cycles earlier
       at the engine pins.
   * - 105, ``hold`` reset to 1 instead of 0
     - The main clock gate stays open for one more cycle after a core reset.
       No beat or replay word can arrive in that cycle, because the top's
       scheduler needs a complete chunk first. Every register behind the gate
       either has an enable that is low then, or is a pipeline stage that
       settled during the reset and is refilled before a beat or an
       accumulation uses it. No engine output changes.
     - A check of the gated clock or of the gate's enable, such as the
       activity of the engine after a reset.
