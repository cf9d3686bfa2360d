Mica-BB specification
=====================

Mica-BB is the baseband of a dual-antenna carrier-phase GNSS timing receiver.
It takes 4-bit I and Q samples from two antennas, correlates 128 channels on
both antennas in eight correlator engines, closes the code and carrier loops
once per epoch in a loop processor, and steers a 64-bit timescale that drives a
PPS strobe to the chip's time-stamping unit. It is built in ASAP7 with a
1227.6 MHz core clock in wide mode and 409.2 MHz in narrow mode, on one layout.

The ports, the ring packet, the register map and the order of competing
requests are given in the interface description (Mica-BB interface). This
document gives the function, the timeline, the arithmetic and the physical
plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``mica_bb``
     - 1
     - capture, chunk buffers, pass scheduler, replay tree, context, code and
       sum units, loop processor, timescale, mode controller, clock and reset
       unit, ring node, all 15 SRAMs
   * - partition
     - ``corr_engine``
     - 8 (``u_engine0`` to ``u_engine7``)
     - one correlator engine, no SRAM

Each engine is hardened once and placed eight times. The number of correlator
taps per antenna is the package parameter ``TAPS`` (accepted range 3 to 7),
set to 7 because every accepted value leaves the engine well below the first
estimate of 22,000 cells. The millisecond-sum memory holds one 256x64 SRAM per
tap, so the block has 17 SRAMs.

.. list-table:: Planned size, corrected to the first synthesis at ``TAPS`` = 7
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized cells
   * - ``corr_engine``
     - 22,000
     - 12,449
   * - ``mica_bb`` without the engines
     - 16,000
     - 38,382
   * - block
     - 192,000
     - 137,974

The top is larger than its estimate because the loop processor (about 9,800
cells), the pass scheduler with its turnaround timetable (6,900) and the
register block (4,000) were not in it, and because every flip-flop keeps the
polarity that the RTL gives it, which costs an inverter with each ASAP7
flip-flop.

Memories
--------

Every SRAM is single-ported with one read or one write a cycle and a
registered read, and sits behind a wrapper module. The wrapper clocks the SRAM
through a clock gate whose enable is the SRAM's chip enable, so the SRAM sees
a clock edge only in a cycle in which it is accessed. Each SRAM view charges
its clock energy at every edge whatever the chip enable does. Their Liberty
views are typical only, so they take a 10% derate and figures that depend on
them are estimates.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Organization
   * - chunk buffers
     - ``fakeram7_256x32``
     - 4
     - two per chunk, one word is two samples on both antennas
   * - channel contexts
     - ``fakeram7_128x64``
     - 2
     - context word 0 and word 1 of each channel
   * - primary codes
     - ``fakeram7_256x256``
     - 3
     - 16 codes of up to 4,096 chips each, 16 words per code
   * - millisecond sums
     - ``fakeram_256x64``
     - 7
     - one per tap, address ``{channel, antenna}``, word ``{Q, I}``
   * - phase history
     - ``fakeram7_2048x39``
     - 1
     - address ``{epoch mod 16, channel}``

Timeline
--------

Samples and words
~~~~~~~~~~~~~~~~~

The converter delivers one sample on both antennas at each rising edge of
``adc_clk``. A sample is 16 bits, ``{Q1, I1, Q0, I0}``, each a 4-bit two's
complement value from -8 to 7. The sample clock is the core clock divided by
ten in both modes, 122.76 Msample/s in wide mode and 40.92 Msample/s in narrow
mode.

Capture packs two consecutive samples into a 32-bit word, the earlier sample
in bits 15 to 0. A chunk is 1,024 samples, which is 512 words. A chunk arrives
every 10,240 core cycles in either mode.

Sample count
~~~~~~~~~~~~

The sample count is a 48-bit counter in wide-mode sample periods (8.146 ns).
Every ``adc_clk`` edge advances it, by one in wide mode and by three in narrow
mode, whether capture runs or not, so the first sample after ``adc_rst_n``
ends has the count 0. While a mode change holds capture, from the request
until the converter runs at the new rate, the count does not step. The first sample of every chunk is tagged with its count
(the chunk tag). Chunk boundaries fall every 1,024 samples, counted from the
first sample after ``adc_rst_n`` ends and, after a mode change, from the first
new sample. Capture always starts on a chunk boundary. Across a
mode change the count advances by the measured capture gap, so it stays a time
base (see Mode change). An ``adc_rst_n`` reset returns it to zero.

Chunk, pass slot and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four 256x32 SRAMs form two chunk buffers used ping-pong. One chunk is written
while the previous one is replayed. Each completed chunk is processed in 16
pass slots, and each slot serves one channel in each engine. Channel
``8 * slot + engine`` is served in slot ``slot`` by engine ``engine``.

.. list-table:: Processing of one chunk
   :header-rows: 1

   * - Step
     - Cycles
     - Work
   * - turnaround T0
     - 64
     - load the slot 0 channels
   * - pass P0
     - 512
     - replay the chunk, one word per cycle to all engines
   * - turnaround T1
     - 64
     - store the slot 0 channels, load the slot 1 channels
   * - ...
     -
     -
   * - pass P15
     - 512
     -
   * - turnaround T16
     - 64
     - store the slot 15 channels
   * - total
     - 9,280
     - leaves 960 cycles of each chunk as margin against the converter's
       frequency offset and for mode changes

Turnarounds are made of swap beats (see Load and store). The pass scheduler
starts T0 when a chunk is complete and the previous chunk's T16 is over. If a
further chunk completes before T16 of the current one, the chunk overrun flag
is set and that chunk is dropped.

Epoch
~~~~~

An epoch is a whole number of chunks, 120 in wide mode and 40 in narrow mode by
default (1.000977 ms, 1,024 chips of a 1.023 Mchip/s code). The numbers are
registers, so tests can use short epochs. In the first chunk of an epoch the
engines start every channel from zero sums. After T(s+1) of the last chunk of
an epoch, the completed sums of the slot ``s`` channels are in the sum memory,
and the loop processor takes them. A converter reset and a stop and restart of
capture leave the epoch's chunk count as it is. Only a mode change and a core
reset start a new epoch.

Correlator engine
-----------------

The engine serves the channel of the current pass. Its state is loaded and
stored through swap beats in the turnaround, and it keeps nothing between
channels.

Replay word
~~~~~~~~~~~

``replay_data`` carries two samples, the earlier in bits 15 to 0, in the
sample format above. ``replay_valid`` is high for the 512 consecutive words of
a pass.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna has a 32-bit carrier phase ``theta`` in units of 2^-32 cycle.
Antenna 1 starts each pass at ``theta0 + (offset << 24)``, where ``offset`` is
the 8-bit antenna 1 phase offset of the control word. The per-sample increment
is ``inc`` from load word 33, multiplied by three in narrow mode. Sample 0 of a
word is taken at ``theta`` and sample 1 at ``theta + inc``, and each NCO then
advances by ``2 * inc``. All arithmetic is modulo 2^32.

Wipe-off multiplies the sample by ``exp(-j theta)`` with eight phases taken
from ``k = theta[31:29]``:

.. list-table:: Wipe-off table
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wiped sample is ``Iw = I * cos + Q * sin`` and ``Qw = Q * cos - I * sin``,
each from -24 to 24.

Code NCO, window and subcarrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code phase is a 12-bit chip index with a 32-bit fraction (units of 2^-32
chip). It is loaded as ``{index[11:0], fraction[19:0]}`` from load word 34, and
the 12 low fraction bits are filled with zero. The per-sample increment is the
32-bit fraction of load word 35, multiplied by three in narrow mode. Sample 0 of
a word is taken at phase ``phi`` and sample 1 at ``phi + cinc``, and the phase
then advances by ``2 * cinc``. The chip index wraps at the code length ``L``
(1,023, 2,046 or 4,092 chips) given in the control word, never at 4,096.

The code window holds 64 chips, ``w[0]`` to ``w[63]``, where ``w[j]`` is chip
``(index - 4 + j) mod L`` of the code at load time and bit ``j`` of the
concatenation ``{word37, word36}``. A chip bit of 0 means +1 and 1 means -1.
The window covers every chip a pass can reach at ``TAPS`` up to 7, a tap
spacing up to 15/16 chip and a code rate up to 2.046 Mchip/s in narrow mode
(51.2 chips in a pass).

Tap ``k`` (0 to ``TAPS - 1``) is taken at the code phase
``phi_k = phi + (P - k) * spacing * 2^-4`` chips, where ``P = (TAPS - 1) / 2``
is the prompt tap and ``spacing`` (0 to 15) comes from the control word. Tap 0
is the earliest replica. The chip of tap ``k`` at a sample is ``w[r]``, where
``r`` is the whole part of ``phi_k - index + 4``, ``index`` is the chip index
loaded for the pass and ``phi_k`` is counted from the loaded phase without
wrapping at ``L``. Chip edges therefore fall where the fraction of ``phi_k``
wraps, in step with the subcarrier. With BOC enabled, the replica is also multiplied by
the sine-phased BOC(1,1) subcarrier, which is +1 when bit 31 of the fraction
of ``phi_k`` is 0 and -1 otherwise.

Taps
~~~~

Each tap has a 32-bit I and a 32-bit Q accumulator for each antenna, which
wrap modulo 2^32. For each word of the pass, with replica values ``m0`` and
``m1`` (+1 or -1) for the two samples, ::

    acc_I[a][k] += Iw0[a] * m0[k] + Iw1[a] * m1[k]
    acc_Q[a][k] += Qw0[a] * m0[k] + Qw1[a] * m1[k]

Each accumulator is a one-cycle loop around a 32-bit add, with every operand
registered ahead of it.

Load and store
~~~~~~~~~~~~~~

Between passes the top writes load beats (``load_valid``, ``load_addr``,
``load_data``). A load beat to a swap address also reads out the value that
it replaces, which the engine returns as a store beat on ``store_valid``,
``store_addr`` and ``store_data`` exactly two cycles later (the swap latency).

.. list-table:: Load and store word map
   :header-rows: 1

   * - Address
     - Load
     - Store (swap)
   * - ``4*k + 2*a + q`` for tap ``k``, antenna ``a``, ``q`` = 0 for I and 1
       for Q
     - accumulator start value
     - the accumulator after the pass
   * - 32
     - carrier phase of antenna 0 at the first sample
     - carrier phase of antenna 0 after the last sample
   * - 33
     - carrier increment per wide-mode sample
     - none
   * - 34
     - code phase ``{index[11:0], fraction[19:0]}`` at the first sample
     - code phase after the last sample, rounded with dither
   * - 35
     - code increment per wide-mode sample (fraction of a chip, 2^-32)
     - none
   * - 36
     - window chips ``w[31:0]``
     - none
   * - 37
     - window chips ``w[63:32]``
     - none
   * - 38
     - control word, which ends the turnaround
     - none

.. list-table:: Control word (load address 38)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - narrow mode: increments are multiplied by three
   * - 1
     - zero
   * - 2
     - BOC(1,1) subcarrier on
   * - 10:3
     - antenna 1 phase offset (2^-8 cycle)
   * - 22:11
     - code length minus one
   * - 26:23
     - tap spacing in 1/16 chip
   * - 27
     - channel enable: when 0 the pass leaves the NCOs and accumulators unchanged
   * - 31:28
     - zero

Rules for the top:

* The first swap beat of a turnaround comes at least 8 cycles after the last
  replay word, so that the accumulators have settled.
* Swap beats to addresses 32 and 34 come before the control word, because the
  stored code phase wraps at the old channel's code length.
* The control word is the last load beat of a turnaround, and the next pass
  starts at least 2 cycles after it.
* Beats on one engine are at most one per cycle, in any order otherwise.
* Every turnaround swaps all ``4 * TAPS`` sum addresses and both phase
  addresses. A channel in the first chunk of an epoch is loaded with zero
  sums. The top ignores the store beats of T0, and T16 ends with a control
  word whose enable bit is 0.

The stored code phase is rounded from a 32-bit to a 20-bit fraction with
dither: ``(fraction + d) >> 12``, with the carry going into the chip index,
which wraps at ``L``. ``d`` is bits 11 to 0 of the engine's dither register, a
16-bit Fibonacci LFSR with taps 16, 14, 13 and 11
(``next = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]}``),
which starts at 0xACE1 after reset and advances once at each control word.
The rounding is applied to the value presented at the swap of address 34,
before the LFSR advances.

Engine ring node
~~~~~~~~~~~~~~~~

Each engine is one node of the ring (see the interface description). Its
registers are the engine information and a count of passes served.

Clock gating
~~~~~~~~~~~~

The NCOs and accumulators of an engine are clocked through a clock gate that
is open during a pass of an enabled channel, during the engine's own load and
swap beats, and while the synchronized core reset is asserted. The test enable
of every gate is ``test_mode``.

Top
---

Capture and converter crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture registers ``adc_data`` on every rising edge of ``adc_clk``, packs two
samples into a word and writes the word into an 8-word asynchronous FIFO with
Gray-coded pointers. The first word of each chunk carries a chunk-start mark,
and the chunk tag is held in a register beside the FIFO until the core side
has taken it. Capture writes only while ``CONTROL`` bit 0 is set, the core is
out of reset and no mode change holds it, and it always starts on a chunk
boundary. A word that finds the FIFO full is dropped, the FIFO overflow flag is
set, and the chunk is discarded.

Chunk control
~~~~~~~~~~~~~

Chunk control writes words into the chunk buffer being filled, two 256x32
SRAMs per chunk, and hands a complete chunk with its tag to the pass
scheduler. It latches the timescale in the cycle in which a chunk's first word
is written, which is 1 to 4 core cycles after that word leaves the FIFO, and
keeps it with the chunk. At T0 of the first chunk of an epoch these become
``EPOCH_STAMP`` and ``EPOCH_TIME``. This ties the timescale to the sample count,
so the host can compare the code phases of the phase history with the
timescale at a known sample.

Pass scheduler and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler runs the steps of the chunk table. It counts chunks within the
epoch, and loads the channels of the first chunk of an epoch with zero sums.
In each turnaround it fetches, for the channel each engine will serve:

* the sums of every tap and antenna from the sum memories, or zeros,
* context words 0 and 1,
* the 64-chip code window from the code memories,
* the signal settings of the channel's signal type.

It then writes the load beats, and writes the store beats that come back into
the sum memories and, by read-modify-write of bits 31:0 only, into the context
memories.

.. list-table:: Load words formed by the scheduler
   :header-rows: 1

   * - Load address
     - Value
   * - 33
     - ``offset[t] + (doppler >>> 10)``, modulo 2^32
   * - 34
     - context word 1 bits 31:0
   * - 35
     - ``code_inc[t] + ((doppler * ratio[t] + (r << 26)) >>> 42)``
   * - 36, 37
     - window, chips ``(index - 4 + j) mod L`` for ``j`` = 0 to 63
   * - 38
     - narrow mode, BOC, antenna 1 offset, code length, spacing, enable

``doppler`` is the signed 30-bit field of context word 0, ``t`` the channel's
signal type, and ``r`` the scheduler's dither register, a 16-bit LFSR with the
engine's polynomial and seed. The register's value is used first and the
register then advances, once for each channel loaded, enabled or not, in the
order engine 0 to engine 7 within T0 to T15. It does not advance in T16, so
it takes 128 steps per chunk. A core reset returns both this register and the
engines' dither registers to the seed. The dithered rounding of the
code Doppler and the dithered rounding of the stored code phase in the engine
keep the mean rounding error of the code phase at zero, so the first-order
code loop settles without a bias.

Replay tree
~~~~~~~~~~~

The chunk buffer word is registered at the SRAM, at the tree root and at each
branch, and reaches all eight engines in the same cycle. The bus runs north of
the synthesizer keep-out.

Loop processor
~~~~~~~~~~~~~~

The loop processor runs once per epoch for every channel, in pass order. It
takes the slot ``s`` channels after T(s+1) of the last chunk of the epoch and
needs at most 72 cycles per channel sustained, so it finishes well before the
next chunk's T0. If any channel of the epoch is unfinished at the next chunk's
T0, the loop processor overrun flag is set. Its clock is gated outside its
epoch work and open while the core reset is asserted.

For each channel it reads the sums of antenna 0 at the early, prompt and late
taps (``P - 1``, ``P`` and ``P + 1``), the prompt sum of antenna 1 and both
context words. The sums of an epoch range from a few units at a short test
epoch to 2^31, so each group of values below is first normalized.
``norm_b`` shifts the values of a group together, arithmetically right or
left, so that the largest magnitude among them has its highest set bit at bit
``b``. A group whose values are all 0 stays 0.

Carrier discriminator. The Costas arctangent discriminator is used
(FPGA-based tracking system for GNSS receivers, section 3.3.1). With
``(x, y) = norm_23(IP0, QP0)``, negated together when ``x < 0``, a CORDIC in
vectoring mode runs 16 iterations on 28-bit ``x`` and ``y`` with a 24-bit
angle ``z`` in 2^-20 cycle, starting from ``z = 0``::

    if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

with ``A[i] = round(atan(2^-i) / (2 pi) * 2^20)`` for ``i`` = 0 to 15. The
error is ``e = z >>> 4`` in 2^-16 cycle. When ``x`` and ``y`` are both 0,
``e`` is 0.

Code discriminator. The normalized early-minus-late power discriminator is
used (same thesis, section 3.2.2) on antenna 0. With
``(IE', QE', IL', QL') = norm_23(IE, QE, IL, QL)``, ``E = IE'^2 + QE'^2`` and
``L = IL'^2 + QL'^2``, the discriminator is
``D = sign(E - L) * min(floor(|E - L| * 2^15 / (E + L)), 2^15 - 1)``, a signed
16-bit value in 2^-15. When ``E + L`` is 0, ``D`` is 0.

Differenced phase. With ``(I0', Q0') = norm_23(IP0, QP0)`` and
``(I1', Q1') = norm_23(IP1, QP1)``, ``re = I0' I1' + Q0' Q1'`` and
``im = Q0' I1' - I0' Q1'`` form ``P0`` times the conjugate of ``P1``. With
``(x, y) = norm_24(re, im)``, a vector with ``x < 0`` is first turned by a
quarter cycle, ``(x, y, z) = (y, -x, 2^18)`` when ``y >= 0`` and
``(-y, x, -2^18)`` otherwise, and the same 16 iterations follow. The
differenced phase is the low 16 bits of ``z >>> 4``, a signed angle in 2^-16
cycle, so half a cycle reads -32768. When ``re`` and ``im`` are both 0 it is
0.

In both CORDICs ``x`` and ``y`` wrap at 28 bits and ``z`` at 24 bits, which
normalized inputs never reach. ``norm`` takes the true magnitude, so ``-2^k``
has its highest set bit at ``k``, and its right shifts round toward minus
infinity.

Corrected code phase. The code phase ``cp`` of context word 1, as read before
the epoch's code step, is truncated to an 11-bit fraction, ``cp >> 9``, and the
calibrated delay is subtracted, adding ``L << 11`` when the result is
negative. The 23-bit result and the differenced
phase form the phase history entry of the epoch.

Lock flags. The carrier lock flag is set when ``|e| < 4096`` (22.5 degrees) and
the code lock flag when ``|D| < 8192``. The flags and the history entry are
written every epoch for every channel, enabled or not. The phase, Doppler and
code steps below apply only to channels whose enable bit is set.

Carrier loop filter. The second-order filter of section 3.3.2 of the thesis,
``F(z) = ((C1 + C2) - C1 z^-1) / (1 - z^-1)``, is split into an integrator,
which is the Doppler word, and a proportional path, which is applied once per
epoch as a phase step. With the carrier loop enabled (``CONTROL`` bit 2) for
an enabled channel, ::

    phase   += e * KP                          (modulo 2^32, 2^-32 cycle)
    doppler  = sat30(doppler + e * KI)         (2^-42 cycle per sample)

The host derives ``KP`` and ``KI`` from ``C1`` and ``C2``, which follow from
the damping ratio and the noise bandwidth by equations 3.6 to 3.8 of the
thesis. One unit of ``KI`` is 2^-26 of the NCO step of one wide-mode sample for
an error of 2^-16 cycle. The 30-bit Doppler word keeps ten bits below the
NCO's resolution, so a small phase error still moves the integrator at narrow
loop bandwidths.

Code loop. The code loop is first order and carrier-aided. With the code loop
enabled (``CONTROL`` bit 3) for an enabled channel, the code phase becomes
``cp + ((D * KC) >>> 8)`` in 2^-20 chip, with the step reduced modulo
``L * 2^20`` and the sum wrapped into 0 to ``L * 2^20 - 1``.

Write-back. The steps are formed from the first read of the context, whose
enable bit and signal type they use. The loop processor then reads both
context words again and writes them in the next cycles, holding the context
memory in between, and adds the phase steps and the Doppler change to the
values read then. The lock flags are replaced and every other field keeps the
value read again. A ring write between the first read and the write-back is
therefore kept. ``KP``, ``KI``, ``KC`` and the two loop enables are each taken
at their own step of a channel's work, so a register write that lands during
that work can apply to some of the channel's steps and not to others.

Mode change advance. The advance of step 6 of the mode change is applied to
every channel, enabled or not, with the rates taken modulo 2^32 and the code
advance reduced modulo ``L * 2^20``. Lock flags are left alone. The advance
waits until no epoch work is under way.

Clock-bias filter. A two-state filter holds the bias ``b`` and the drift ``d``
of the timescale against GNSS time, both signed 32-bit in 2^-32 s and
saturated. At each epoch end, with the clock filter enabled (``CONTROL``
bit 4)::

    b = b + d
    if a measurement m has arrived since the last epoch end:
        r = m - b
        b = b + ((r * GB) >>> 16)
        d = d + ((r * GD) >>> 16)
    timescale -= b
    b = 0

The residual ``r`` is kept at full width, the products ``r * GB`` and
``r * GD`` are shifted with rounding toward minus infinity, and ``b`` and ``d``
saturate to 32 bits after each update. The step is the saturated ``-b``.
``CLOCK_STATE`` shows the ``b`` removed at the last epoch end and the current
``d``. The latest measurement wins. With the filter disabled there is no step,
and a pending measurement is dropped at the epoch end.
The timescale step makes the phase follow the estimate, and the drift, which
returns as ``b`` at every epoch end, steers its rate.

Timescale and PPS
~~~~~~~~~~~~~~~~~

The timescale is a 96-bit count, of which ``time_out`` shows the upper 64
bits (seconds and a 32-bit fraction). Every core cycle adds ``TIME_INC`` in
wide mode and ``3 * TIME_INC`` in narrow mode. The increment follows the
``pll_lo`` enable of the glitch-free mux, not the mode register, and the
enable is read on every core clock edge without a synchronizer. This is safe
because it rises only while ``core_clk`` is stopped and falls only on a
falling edge of ``pll_lo`` while ``pll_lo`` drives ``core_clk``, so it never
changes near a core clock edge. The first edge of the new source therefore
counts in the new mode, and it also adds the mux dead time. The dead time is
counted on ``pll_hi`` only after that edge, so the switch takes it as three
``pll_hi`` periods. When the measured dead time arrives, a few core cycles
later, the difference is added or taken back one ``TIME_INC`` per core cycle.
The count runs four core cycles ahead of ``time_out``, and ``time_out`` is
corrected on the first five edges of the new source until the switch has
reached it.

Outside a switch ``time_out`` agrees with real time within one ``pll_hi``
period. From the first edge of a new source until the measured dead time has
been paid out, it is further off by the difference between that dead time and
three periods. That is at most one period, because the dead time is three
periods on a switch to ``pll_hi``, or four when the mux's two ``pll_hi``
synchronizers of the ``pll_lo`` enable resolve on different edges, and two to
four on a switch to ``pll_lo``, depending on where the switch falls within a
``pll_lo`` period.
Across a switch the directed mode-change test sees ``time_out`` spread by
1.16 ns against real time when the source changes to ``pll_lo`` and 0.23 ns
when it changes to ``pll_hi`` (run 007).

``pps_out`` follows the seconds field of ``time_out``. It rises on the core
clock edge at which ``time_out`` shows a new second, one more than the last,
through the carry of its fraction, and stays high for eight core cycles.
Outside a switch that edge comes three core cycles after the cycle in which
the count's seconds field increments, the same in both modes. While a switch
is on its way ``time_out`` is the count plus the switch's correction, and the
correction can carry into the seconds field or borrow from it. The strobe
therefore compares the correction's carry on each edge with that of the edge
before, and starts a pulse where a crossing of the count leaves the carry
unchanged or where the carry rises by one while the count's seconds field
stays.

Around a switch and a step back the count and ``time_out`` can meet a second
at different cycles, or the count can meet the same second twice. Each new
second that ``time_out`` shows still gives one pulse:

.. list-table::
   :header-rows: 1

   * - Event
     - Count
     - ``time_out`` and ``pps_out``
   * - switch to ``pll_hi`` near a crossing
     - adds three ``TIME_INC`` on the first two new edges and takes six back
       on the third, so it runs up to seven ``TIME_INC`` ahead of real time.
       Where the first new edge comes in the cycle of a crossing or the cycle
       before, it crosses the second, falls back below it and crosses it
       again.
     - ``time_out`` shows the new second once, and one pulse of eight
       ``pll_hi`` cycles rises with it, up to three core cycles after the
       edge three cycles after the count's last crossing
   * - switch to ``pll_lo`` near a crossing
     - lags real time by up to 14 ``TIME_INC`` until the step of 16
       ``TIME_INC`` on the third new edge, and crosses the second later than
       ``time_out`` shows it
     - the pulse rises with the new second on ``time_out``, up to five core
       cycles before the edge three cycles after the count's crossing
   * - ``TIME_STEP`` back across a second
     - falls below the second and crosses it again when it reaches it
     - ``time_out`` shows the earlier second from the step on, with no pulse,
       and the new crossing pulses as any other
   * - step of the clock filter back across a second
     - as for ``TIME_STEP``
     - as for ``TIME_STEP``
   * - ``TIME_STEP`` back that lands while the pulse of the second is high
     - as for ``TIME_STEP``
     - the pulse runs on while ``time_out`` shows the earlier second. Where
       ``time_out`` shows the second again within eight cycles of the rise,
       the pulse's eight cycles start again and no new rise is seen
   * - ``TIME_STEP`` or clock filter step that lands while a switch is on
       its way
     - takes the step as at any other time, and the switch's step and
       dead time payment go on
     - ``time_out`` shows the count with the step and the switch's
       correction, and each new second pulses by the rules above
   * - ``TIME_SET`` that lands while a switch is on its way
     - starts from the set value and then counts real time, so any part of
       the switch's step or dead time payment that falls before the set is
       dropped
     - ``time_out`` shows the set value plus the time since the set, within
       one ``pll_hi`` period, and each new second after the set pulses by
       the rules above

A crossing while a pulse is high starts its eight cycles again. In release
1.2 the strobe followed the count's crossings, so the switch to ``pll_hi`` in
the first row stretched the pulse to between 11 and 15 core cycles, and
switches near a crossing in either direction could pulse up to five core
cycles away from the new second on ``time_out``.

In release 1.1 the strobe is gated by ``CONTROL`` bit 5 (PPS enable), which
is clear after reset. The enable is taken in the cycle in which the count's
seconds field increments, at the low segment of the carry pipeline, and
carried two stages down to the crossing flag, which starts a pulse only when
that taken value is set. The register that drives ``pps_out``, its clock and
its path to the pin stay as they are. A started pulse always runs its eight
cycles. Release 1.0 pulses at every crossing from reset. From release 1.3 a
pulse that the correction's carry starts takes the enable of the cycle three
core cycles before its rise, as a crossing of the count does.

Mode change
~~~~~~~~~~~

A mode change is requested by writing ``CONTROL`` bit 1. It runs as follows.

1. At the next epoch end, capture stops on a chunk boundary. The chunk being
   filled is discarded. A request that lands after the last chunk of an
   epoch was captured but before that epoch's loop work is over takes that
   epoch's end. If capture is not running (``STATUS`` bit 0 clear) when the
   request is seen, or stops before that epoch end, only steps 3, 4, 5 and 7
   are taken, and no pass waits: the change ends when the mux has switched,
   ``GAP`` records a gap of 0 and the dead time, and no channel is advanced.
   Capture stays held after that end until step 4 restarts it.
2. The scheduler finishes the last chunk of the epoch and the loop processor
   finishes its epoch work.
3. The mode controller selects the other source. The glitch-free mux releases
   the old source on that source's falling edge and enables the new source on
   its own falling edge. The dead time between the two is counted on
   ``pll_hi``.
4. Capture waits until 16 consecutive ``adc_clk`` periods measure 10
   ``pll_hi`` cycles (wide) or 30 (narrow), within one, and then restarts at
   the next sample, which starts a chunk. The periods are measured also while
   ``adc_rst_n`` is asserted; if the 16 end before the reset does, nothing is
   held after it and the count starts from the reset. If ``adc_rst_n`` is
   asserted while capture waits, the count restarts from the reset, and the
   first sample after the reset, whose count is 0, stands for the last kept
   sample in step 5. From the third sample after the reset, ``G`` counts the
   next ``adc_clk`` period three times, for the two periods before it, so
   ``adc_clk`` keeps one rate over those periods (Mica-BB interface,
   Resets). Under
   capture, a converter reset from the restart until ``G`` is measured, or a
   restart due while the converter is in reset, ends the change with a gap of
   0 in ``GAP`` and no channel advanced, and the count runs from the reset.
5. The capture gap ``G`` is the number of ``pll_hi`` cycles between the
   ``adc_clk`` edge of the last kept sample and that of the first new sample.
   The first new sample gets the count ``last + (G + 5) / 10``, rounded down.
6. Before the first pass after the change, the loop processor advances every
   channel by ``A = first - (last + step)`` wide-mode samples, where ``step``
   is the old mode's count step: the carrier phase by
   ``(offset[t] + (doppler >>> 10)) * A`` and the code phase by
   ``(code_inc[t] + ((doppler * ratio[t]) >>> 42)) * A`` in 2^-32 chip, added
   as ``>> 12`` to the 20-bit fraction and wrapped at ``L``.
7. The first chunk after the change starts a new epoch.

``STATUS`` bit 2 is set from the request until step 7. ``GAP`` holds ``G`` and
the dead time.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Wide
     - Narrow
     - Shift
   * - ``pll_hi``
     - port
     - 1227.6 MHz
     - 1227.6 MHz
     - as wide
   * - ``pll_lo``
     - port
     - 409.2 MHz
     - 409.2 MHz
     - as wide
   * - ``core_clk``
     - glitch-free mux output
     - from ``pll_hi``
     - from ``pll_lo``
     - replaced by ``scan_clk``
   * - ``adc_clk``
     - port
     - 122.76 MHz
     - 40.92 MHz
     - replaced by ``scan_clk``
   * - ``ring_clk``
     - port
     - 50 MHz
     - 50 MHz
     - replaced by ``scan_clk``
   * - ``scan_clk``
     - port
     - not used
     - not used
     - 100 MHz

``pll_hi`` and ``pll_lo`` clock only the glitch-free mux's own synchronizers
and the ``pll_hi`` counters of the mode controller. ``adc_clk``, ``ring_clk``
and the PLL pair are asynchronous to ``core_clk`` and to each other. Every
crossing has a synchronizer or is a qualified transfer of held data.

Glitch-free mux
~~~~~~~~~~~~~~~

Each source has an enable synchronizer of two flip-flops on its own falling
edge and a clock gate. The request for ``pll_hi`` is ``not narrow or core
reset``, with the core reset taken through a synchronizer on the falling edge
of ``pll_hi``, so ``core_clk`` runs from ``pll_hi`` from power-up and during
every core reset, and the request changes a whole ``pll_hi`` cycle before the
``pll_hi`` enable synchronizer samples it. A synchronizer takes its request only while
both flip-flops of the other synchronizer are low, so an enable rises only
after the other source's enable has been seen low and no handover to the
other source is under way. Once its first flip-flop has taken the request, a
synchronizer keeps it until its enable has risen, so a core reset that forces
the request to ``pll_hi`` during a switch to ``pll_lo`` waits for that switch
to finish. This hold is disarmed while the core reset is asserted, after two
edges of the synchronizer's own clock, so that each synchronizer then simply
follows its request. The synchronizers have no reset. Resetting them
would either overlap the two sources or stop ``core_clk`` during reset, while
with the request forced to ``pll_hi`` the normal release-then-enable handover
clears ``pll_lo`` first and brings the mux to a known state from any start.
From an arbitrary power-up state both enables may be set for up to two
``pll_lo`` cycles before that handover, while the core reset is asserted, so
the overlap reaches only registers that are being reset.

Test clocks
~~~~~~~~~~~

In ``test_mode`` a clock mux at the root of each of the core, converter and
ring trees selects ``scan_clk``, so one clock shifts every chain. The
``pll_hi`` and ``pll_lo`` registers are on the core tree's ``scan_clk`` in
test mode through their own test muxes.

Resets
------

Each domain has its own reset port, asserted asynchronously and synchronized
in the top. Every flip-flop uses a synchronous reset. In ``test_mode`` each
synchronized reset is driven from its port. Engines receive the core and ring
resets through a pipeline of registers. Both halves of every FIFO and
handshake between two domains are reset when either domain is reset, each by
that reset synchronized into its own domain.

.. list-table::
   :header-rows: 1

   * - Port
     - A reset of this domain alone
   * - ``core_rst_n``
     - Stops passes and the loop processor, clears ``CONTROL`` (so capture
       stays stopped until the host restarts it) and returns the block to
       wide mode. Contexts, sums, codes and history in the SRAMs are kept.
       After a reset in narrow mode ``adc_clk`` runs at the narrow rate until
       the chip follows ``STATUS``, and the count meanwhile steps by one at
       each converter edge with the chunk grid running on, so the count is a
       time base again only after ``adc_rst_n``, which the host asserts once
       ``adc_clk`` runs at the wide rate.
       In the last chunk of an epoch the loop processor has already updated
       the contexts of the slots stored before the reset, and those updates
       stay although ``EPOCH_COUNT`` does not advance. Ring accesses answer
       not ready. Capture takes no sample while the core is in reset, and the
       FIFO is cleared on both sides.
   * - ``adc_rst_n``
     - Clears capture, the sample count and both sides of the FIFO. The chunk
       being filled is discarded, and capture restarts on a chunk boundary
       once the reset ends. Passes on the chunk already complete go on.
   * - ``ring_rst_n``
     - Drops the ring transactions in flight in the top and all engines. Core
       state is kept.

Every clock gate in front of registers is open while the synchronized reset
of its domain is asserted, so gated registers see the reset. The SRAM clock
gates follow the chip enables, which are low during reset, so the SRAMs keep
their contents. The core reset must be
held for at least 16 core cycles.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Each engine has four chains and the top
four, 36 in all. No chain ends on a synchronizer's first stage. In the top's
chains the flops behind one clock gate follow each other within each half of a
chain's band, so that few shift paths run between gated subtrees. Clock gates are
``ICGx1`` cells behind a wrapper, with the test enable driven by
``test_mode``. They gate the engines' NCOs and accumulators outside passes and
their own load and swap beats, the loop processor outside its epoch work,
each SRAM outside its accesses, and the top's registers by function (Clock
gating of the top).

Clock gating of the top
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the top's registers are gated by function, so that an idle
block (capture stopped, converter running) clocks little more than the
timescale, the synchronizers and the flags that open the gates. Each gate is
a ``clock_gate`` in the unit whose registers it clocks, named after the group
that it serves. Its test enable is ``test_mode``, so every gate is open in
shift and in every test mode, and every enable contains the synchronized
reset of the gate's domain, so gated registers see each reset of their own
domain. A reset of another domain alone opens no gate, except capture's two
gates, whose registers also take the FIFO clear that a core reset starts.
Sustained wide and narrow traffic differ only in the clock rate, so each
gate opens in the same cycles of a chunk in both modes.

A gated register keeps its own load condition, and the gate's enable covers
every cycle in which a register behind it can load or reset. Such a register
holds the value that it would hold without the gate in every cycle. The
exceptions are the pipeline registers listed below the tables, which loaded
every cycle before release 1.4 and now hold their last value in cycles in
which nothing reads them.

.. list-table:: Clock gates of the chunk path
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open in
   * - ``u_scheduler.u_sequence_gate``
     - ``held``, ``start_check``, ``running``, ``slot`` (5), ``tick`` (10),
       ``turnaround_open``, ``running_delayed``, ``stage_write``,
       ``stage_applied``, ``stage_late``, ``chunk_index`` (8),
       ``restart_epoch``, ``epoch_first``, ``epoch_last``, ``epoch_end``,
       ``loop_overrun``, ``epoch_slot_valid``, ``loop_pending``,
       ``epoch_slot`` (4), ``replay_read``, ``replay_address`` (9),
       ``replay_buffer``, ``replay_ram`` (2): 55
     - core reset, or ``chunk_valid``, ``held``, ``running``,
       ``running_delayed``, ``epoch_done`` or ``new_epoch_after_change``
     - every turnaround and pass of a chunk, from its hand-over to the cycle
       after T16 (about 9,284 of the 10,240 cycles of a chunk in sustained
       wide and narrow traffic), the cycle of each ``epoch_done`` and of
       each ``new_epoch_after_change``, core reset, shift. Closed in the
       spare slots after T16 and in idle.
   * - ``u_scheduler.u_epoch_gate``
     - ``epoch_stamp`` (48), ``epoch_time`` (64), ``epoch_count`` (32),
       ``epoch_index`` (4), ``stage_match``, ``stage_passed``,
       ``epoch_done_delayed``: 151
     - core reset, or ``held``, ``epoch_done`` or ``epoch_done_delayed``
     - while a complete chunk waits to start (two cycles a chunk, longer
       while a mode change or a loop processor context request holds the
       start), the cycle of each ``epoch_done`` and the cycle after, core
       reset, shift. Closed in turnarounds, passes, spare slots and idle.
   * - ``u_scheduler.u_turnaround_gate``
     - ``lane_*`` (126), ``carrier_offset``, ``carrier_doppler``,
       ``carrier_increment`` (96), ``ratio_digits``, ``digit_product``,
       ``accumulating``, ``accumulate_first``, ``aiding``, ``aiding_base``,
       ``code_increment``, ``dither`` (197), ``control_fields`` (208),
       ``beat_*`` and ``lane_word`` (109), ``load_valid``, ``load_address``,
       ``load_data`` (312), ``sum_read``, ``sum_capture``, ``sum_write``,
       ``sum_engine``, ``sum_read_address``, ``sum_write_address`` (154),
       the context strobes and channels, ``code_fetch`` and the three
       ``*_reserved`` flags (25): 1,227
     - core reset, or ``turnaround_open``, a flip-flop that is set exactly
       in cycles 0 to 45 of every turnaround
     - cycles 0 to 45 of T0 to T16 (782 of the 10,240 cycles of a chunk,
       7.6%, in sustained wide and narrow traffic), core reset, shift.
       Closed in cycles 46 to 63 of each turnaround, in passes, spare slots
       and idle.
   * - ``u_chunk.u_word_gate``
     - ``filling``, ``fill_count`` (9), ``write_now``, ``first_write``,
       ``last_word``, ``write_address`` (9), ``ram_write_data`` (32): 54
     - core reset, or ``word_valid`` or ``write_now``
     - the cycle of each word from the converter FIFO and the cycle after
       (2 of every 20 core cycles while capture runs, in both modes, spare
       slots included), core reset, shift. Closed in idle and while an
       ``adc_rst_n`` reset keeps the FIFO empty.
   * - ``u_chunk.u_handover_gate``
     - ``fill_tag`` (48), ``fill_time`` (64), ``fill_buffer``,
       ``chunk_valid``, ``chunk_overrun``, ``chunk_buffer``, ``chunk_tag``
       (48), ``chunk_time`` (64): 228
     - core reset, or ``word_chunk_start``, ``first_write``, ``last_word``,
       ``chunk_valid`` or ``chunk_overrun``
     - the cycles around the first and the last word of each chunk (four a
       chunk), core reset, shift. Closed otherwise, in traffic and in idle.
   * - ``u_replay.u_root_gate``
     - ``read_delay`` (2), ``ram_delay`` (4), ``root_valid``, ``root_data``
       (32): 39
     - core reset, or ``replay_read``, ``read_delay[0]``, ``read_delay[1]``
       or ``root_valid``
     - the replay reads of P0 to P15, from cycle 60 of each turnaround, and
       three cycles after (about 8,240 of the 10,240 cycles of a chunk),
       core reset, shift. Closed in cycles 0 to 59 of T0 to T15, in T16,
       spare slots and idle.
   * - ``u_replay.u_branch_gate``
     - ``branch_valid`` (2), ``branch_data`` (64): 66
     - core reset, or ``root_valid``, ``branch_valid[0]`` or
       ``branch_valid[1]``
     - as ``u_root_gate``, two cycles later
   * - ``u_chunk_ram0`` to ``u_chunk_ram3`` ``.u_read_gate``, 4 gates
     - ``read_data`` (32 each, 128)
     - core reset, or ``access_done`` (the macro's chip enable of the cycle
       before)
     - the cycle after each access of that SRAM: its half of every pass
       while its buffer is replayed, and one cycle in 20 for half a chunk
       while its buffer fills (about 21% of the cycles over two chunks),
       core reset, shift. Closed in idle.

.. list-table:: Clock gates of the memory units
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open in
   * - ``u_sums.u_access_gate``
     - ``ram_address`` (56), ``ram_write_data`` (448), ``loop_tap_delay``
       (9), ``ring_tap_latched`` (3): 516
     - core reset, or any sum read, capture or write strobe of the
       turnaround, or a loop processor sum request, or the loop processor's
       read in its first two cycles of latency, or a ring sum request
     - the sum beats of each turnaround (about 42 cycles of T1 to T15, every
       other cycle of T0's reads, 36 cycles of T16), the loop processor's
       sum reads, ring sum accesses, core reset, shift. Closed in passes,
       spare slots and idle.
   * - ``g_sum[k].u_sum_ram.u_read_gate``, 7 gates
     - ``read_data`` (64 each, 448)
     - core reset, or ``read_done``
     - the cycle after each read of that sum memory, core reset, shift
   * - ``u_code.u_window_gate``
     - ``start*`` (35), ``plan_*`` (26), ``data_offset``,
       ``data_distance``, ``data_wrap`` (30), ``read_memory`` (6),
       ``segment`` (128), ``window`` (64), ``ram_address`` (8): 297
     - core reset, or ``fetch``, or any stage of the fetch pipeline
       (``start_valid``, ``plan_valid``, ``read_step``, ``data_valid``), or
       a ring code request, or the first two cycles of a ring read's
       latency
     - the window fetches of T0 to T15 (about 35 cycles each), ring code
       accesses, core reset, shift. Closed in passes, T16, spare slots and
       idle.
   * - ``u_code.u_ring_gate``
     - ``held`` (192), ``ring_quarter_latched`` (2): 194
     - core reset, or a ring code request
     - ring code accesses, core reset, shift. Closed in all traffic and in
       idle.
   * - ``u_code_ram0`` to ``u_code_ram2`` ``.u_read_gate``, 3 gates
     - ``read_data`` (256 each, 768)
     - core reset, or ``access_done`` (the macro enable of the cycle
       before)
     - the cycle after each access of that code memory, core reset, shift
   * - ``u_context.u_access_gate``
     - ``carrier_phase`` (32), ``ram_address`` (7), ``ram_write_data``
       (128), ``ring_word_latched`` (1): 168
     - core reset, or ``new_read``, ``merge_read``, ``merge_write``,
       ``stage_write`` or ``capture_carrier``, or a loop processor or ring
       context request
     - the context reads and merges of each turnaround (about 26 cycles of
       T1 to T15, 8 of T0, 24 of T16), the staged write, the loop
       processor's context work and the mode-change advance, ring context
       accesses, core reset, shift. Closed in passes, spare slots and idle.
   * - ``u_context_ram0``, ``u_context_ram1`` ``.u_read_gate``, 2 gates
     - ``read_data`` (64 each, 128)
     - core reset, or ``read_done``
     - the cycle after each read of that context memory, core reset, shift
   * - ``u_history.u_access_gate``
     - ``ram_address`` (11), ``ram_write_data`` (39): 50
     - core reset, or a loop processor or ring history request
     - the loop processor's history writes, ring history reads, core reset,
       shift. Closed in all traffic and in idle.
   * - ``u_history_ram.u_read_gate``
     - ``read_data`` (39)
     - core reset, or ``access_done``
     - the cycle after each access of the history memory, core reset, shift

.. list-table:: Clock gates of the register, time, mode and converter units
   :header-rows: 1
   :widths: 16 30 30 24

   * - Gate
     - Registers
     - Enable
     - Open in
   * - ``u_registers.u_setting_gate`` (``core_clk``)
     - the writable registers: ``control``, ``epoch_chunks``, the three
       gains, ``time_inc``, ``signal_*``, ``stage_words``, ``stage_target``,
       ``stage_channel`` (745)
     - ``~reset_n | register_write``, where ``register_write`` is the
       access state ``ACCESS_REGISTER`` with a writable register as target,
       all from registers (exact)
     - one cycle per ring write to a register and every core reset cycle.
       Closed in traffic, turnarounds, spare passes and idle, and in an
       ``adc_rst_n`` or ``ring_rst_n`` reset. Open in shift
   * - ``u_registers.u_access_gate`` (``core_clk``)
     - the access in flight: ``write``, ``address``, ``data``, ``target``,
       ``read_only``, ``response_status``, ``response_data`` (151)
     - ``~reset_n | request_valid | (state != ACCESS_IDLE)``, where
       ``request_valid`` is the ring handshake's register (exact superset:
       the capture loads only on ``request_valid`` in ``ACCESS_IDLE``, every
       other load falls in a state other than ``ACCESS_IDLE``)
     - from the request of a ring access to its response, and every core
       reset cycle. Closed in traffic, turnarounds, spare passes and idle,
       and in an ``adc_rst_n`` reset. The register block takes only the core
       reset, so an access already on the register port at a ``ring_rst_n``
       reset runs to its response with the gate open. Open in shift
   * - ``u_timescale.u_adjust_gate`` (``core_clk``)
     - the set and step pipeline: ``set_value``, ``step_a``, ``step_b``,
       ``step_low``, ``step_carry``, ``step_high_a``, ``step_b_negative``,
       ``step_high``. The increment: ``switch_step``, ``first_correction``,
       ``base``, ``base_negative``, ``addend_middle``, ``addend_carry``,
       ``addend_upper`` (439)
     - ``~core_reset_n | adjust_event | (|adjust_stage)``. ``adjust_event``
       is the OR of ``time_set_valid``, the set stages ``set_request`` to
       ``set_done``, ``time_step_valid``, ``clock_step_valid``,
       ``time_inc_valid`` (high in the first cycle that shows a new
       ``TIME_INC``), ``switch_pending``, ``dead_time_valid`` and
       ``dead_active`` (``dead_remaining`` was not zero in the cycle
       before). ``adjust_stage`` is a four-stage shift of
       ``adjust_event``, set to all ones by the core reset, because the
       deepest register (``addend_upper``) changes four cycles after the
       event that starts it (exact superset, all terms from registers)
     - ten cycles from a TIME_SET, five from a TIME_STEP or TIME_INC write or a step of
       the clock filter, from the cycle after a source switch until its dead
       time is paid out and four cycles more, every core reset cycle and the
       four after it. Closed in traffic, turnarounds, spare passes and idle
       (no epoch ends in the traffic windows), and in an ``adc_rst_n`` or
       ``ring_rst_n`` reset. Open in shift
   * - ``u_mode.u_change_gate`` (``core_clk``)
     - ``gap_value``, ``advance_samples``, ``old_narrow``, ``dead_seen``
       (90)
     - ``~core_reset_n | change_busy | (mode_request_narrow ^
       narrow_request)``, with ``change_busy`` the state register not
       ``IDLE`` and the request from ``CONTROL`` bit 1 (exact superset)
     - from a mode-change request to the end of the change, and every core
       reset cycle. Closed in traffic, turnarounds, spare passes and idle,
       and in an ``adc_rst_n`` or ``ring_rst_n`` reset outside a change.
       Open in shift
   * - ``u_adc_fifo.u_word_gate`` (``core_clk``)
     - the read side's word and tag: ``word_data``, ``word_chunk_tag`` (80)
     - ``~core_reset_n | (~read_held & (read_gray != write_gray_seen))``,
       the FIFO not empty: a 4-bit compare of a register and a
       synchronizer output, and the held flag (exact)
     - one core cycle per word, which is one cycle in 20 in both modes while
       capture runs, and every core reset cycle. Closed in idle, in
       turnarounds and spare passes between words, and in an ``adc_rst_n``
       reset, which holds the read side. Open in shift
   * - ``u_adc_fifo.u_memory_gate`` (``adc_clk``)
     - the eight FIFO words, ``memory`` (264)
     - ``~adc_reset_n | (write_valid & write_ready)`` (exact)
     - every other ``adc_clk`` cycle while capture runs, and every
       ``adc_rst_n`` reset cycle. Closed in idle and in a core reset, which
       holds the write side. Open in shift
   * - ``u_capture.u_tag_gate`` (``adc_clk``)
     - ``start_count``, ``chunk_tag`` (96)
     - ``~count_reset_n | ~write_reset_n | restart_now | position_last |
       gap_arrived | (word_valid & write_chunk_start)``, from registers and
       the FIFO's held flag. ``position_last`` is set at position 1023,
       loaded a sample ahead (exact superset: the next position is 0 only at
       position 1023 or a restart)
     - two ``adc_clk`` cycles in 1,024 (the last sample of a chunk and the
       first word of the next) whether capture runs or not, the cycle a
       gap arrives after a mode change, every ``adc_rst_n`` reset cycle and
       a core reset while it holds the write side. Open in shift
   * - ``u_capture.u_pack_gate`` (``adc_clk``)
     - the word being packed: ``earlier``, ``write_data``,
       ``write_chunk_start`` (49)
     - ``~count_reset_n | ~write_reset_n | sample_writing`` (not exact, see
       below)
     - while capture writes a chunk, every ``adc_rst_n`` reset cycle and a
       core reset while it holds the write side. Closed in idle. Open in
       shift
   * - ``u_rate_monitor.u_gap_gate`` (``pll_hi``)
     - ``gap``, ``gap_tens``, ``gap_toggle`` (62)
     - ``~pll_hi_reset_n | restart_seen``, the XOR of a synchronizer output
       and its previous value (exact)
     - one ``pll_hi`` cycle at each capture restart and every core reset
       cycle. Closed in traffic, turnarounds, spare passes and idle, in both
       modes. Open in shift

Pipeline registers behind a gate hold their last value where they loaded
every cycle before, and each is read only in a cycle that its gate's enable
covered at its load:

* In the scheduler, ``sum_read_address``, ``sum_write_address``,
  ``context_new_channel``, ``load_address`` and ``load_data``, and the stages
  before them (``carrier_offset``, ``carrier_doppler``,
  ``carrier_increment``, ``lane_word`` and the ``beat_*`` registers). Their
  strobes fall in cycles 2 to 45 of a turnaround, no chain is more than two
  registers deep, and the turnaround gate opens in cycle 0. The engines' pin
  registers copy ``load_address`` and ``load_data`` every cycle, but the
  sequencer decodes them only with ``load_valid``.
* In the replay tree, ``ram_delay``, ``root_data`` and ``branch_data``. A
  word read at cycle c is selected at c + 2 and reaches ``branch_data`` at
  c + 4, inside the root gate's and the branch gate's enables. The engines
  use the replay word only with ``replay_valid``, so their sample registers
  now hold the last word of a pass between passes.
* ``ram_address`` of the sum, code, context and history units, and
  ``ram_write_data`` of the context and history units. The SRAM samples them
  only with its chip enable or write enable, in the cycle after a strobe or
  grant that opened the gate.
* ``loop_tap_delay`` of the sum unit and ``read_memory`` of the code unit,
  whose reads come three cycles after a take that opens the gate for those
  three cycles.
* In capture, ``earlier``, ``write_data`` and ``write_chunk_start``, read
  only under ``word_valid``, which rises an edge after a load with
  ``sample_writing`` set.

The read-data registers of the SRAM wrappers copy the macro output, which
changes only at a macro clock edge, so gating them with the chip enable of
the cycle before (``access_done`` or ``read_done``) is exact.

These registers stay on the ungated tree:

* The timescale's count segments, carries, ``time_out`` and the PPS
  pipeline, which change every cycle, and ``narrow_now``,
  ``switch_pending``, ``dead_remaining``, ``dead_discard`` and the five set
  stages, which form the adjust gate's enable. ``lead_correction`` and ``lead_steps`` load in the
  cycle of a switch, which only the unsynchronized ``pll_lo`` enable shows,
  and that enable must not reach a gate's enable pin. The count's addends
  (``base``, ``addend_middle``, ``addend_upper``) and ``first_correction``
  load under the adjust gate's enable on the ungated tree, because a launch
  from behind the gate leaves the count's 32-bit adders too little of the
  cycle.
* The flags from which the enables are made: the register block's access
  state, ``response_valid``, its sticky status bits and staged-write flags,
  its four write strobes and four memory requests;
  the mode controller's state, request and pulse registers; the memory units'
  ``ram_enable``, ``ram_write``, grants and read delays; the wrappers'
  ``access_done`` and ``read_done``.
* Every synchronizer, the FIFO's pointers, Gray codes and clear handshake,
  capture's input sample, count, position, ``position_last``,
  ``last_count`` and status bits,
  and the rate monitor's period and gap counters, which count ``pll_hi``
  cycles whether or not a mode change is under way.
* The clock and reset unit, the reset pipelines to the engines, the ring
  entry and exit stages on ``ring_clk`` and the top's ring node, whose
  module the engines share. The loop processor and the SRAMs keep their
  gates of release 1.2.

A gate sits higher in the tree than its registers, so its enable is timed
against a clock that comes 100 to 150 ps earlier, with the gate's setup on
top. Every enable is an OR of flip-flop outputs and the synchronized reset,
through at most four gate levels, with no SRAM output, adder or compare wider
than four bits in its cone. Where the exact condition is deeper, a flag one
cycle ahead holds it: ``turnaround_open`` in the scheduler, set exactly in
cycles 0 to 45 of a turnaround, ``dead_active`` and the four-stage
``adjust_stage`` in the timescale, and ``position_last`` in capture. The read gates of the wrappers take their
enable from a flip-flop beside them.

The tree builder hangs each gate near its registers, balances the gated
subtrees against the register tree, and builds trees below the gates on
``adc_clk`` and on the ``pll_hi`` registers as it does on ``core_clk``
(Clock trees).

Power
-----

Power is given for each mode on sustained traffic, and for an idle block. Each
figure is the power check of the sign-off command on the routed netlist of a
level, with the parasitics that the command extracts, at the typical corner
(TT, 0.7 V, 25 C). The activity comes from one testbench case run on that
netlist without cell delays, so glitches are not counted, and is averaged over
a window of the run. The top counts each engine at the engine's own figure on
the same case and window. Each SRAM counts at its typical Liberty view, whose
clock pin draws 1.345 pJ at every edge, plus the fixed power of the limits:
2 mW for each small SRAM and 5 mW for each 256x256 and for the 2048x39, 46 mW
in all. Figures that include SRAMs are therefore estimates.

.. list-table:: Traffic and windows
   :header-rows: 1

   * - Traffic
     - Case
     - Mode
     - Window of the run
   * - wide
     - ``sustained_wide``
     - wide
     - 295,138.3 to 345,188.4 ns
   * - narrow
     - ``sustained_narrow``
     - narrow
     - 337,345.0 to 487,495.1 ns
   * - idle
     - ``idle``
     - wide
     - 294,398.3 to 344,448.4 ns

The sustained cases serve all 128 channels on both antennas, a third on each
signal type, for eight chunks. Before the converter is released the host
writes only what the channels need: the settings of the three signal types,
one code of each and both context words of every channel, which takes about
376 ring accesses and 280 us. The epoch keeps its reset length, so no epoch
ends and the loop processor stays gated. The idle case writes the same and
then runs the converter with capture stopped, in wide mode.

The window holds steady traffic alone. It starts two chunk periods after the
converter is released, which leaves out reset, loading, the capture of chunk
0, during which no pass runs, and the passes of chunk 0, which load zero sums
as the first chunk of every epoch does. It ends as the last sample is taken.
It therefore holds six whole chunk periods, each with the capture of one chunk
and the 16 passes of the one before, and no ring access. An average over whole
periods does not depend on where in a period the window starts. The release
comes in the ring cycle in which the write before it is answered, so the
window starts 2,048 converter periods of the testbench (8.14616 ns wide,
24.43849 ns narrow) after that response and ends 8,192 periods after it. The
idle window lies where it does in ``sustained_wide``.

An average over a whole case would not serve. In the case ``workload``,
loading over the ring takes most of the 740 us, while the engines' clocks are
gated, so its figure follows the length of the script rather than the
traffic. The windows leave out the loop processor, which runs at most 72
cycles a channel once an epoch (9,216 of the 1,228,800 core cycles of a wide
epoch, 0.75%), and ring traffic.

Release 1.4 must draw at most 97% of release 1.3's logic power in wide mode
and in narrow mode, and at most 60% of it idle, in the same window of the same
case at the same corner. Logic power is the top's power less the 46 mW of
fixed SRAM power, with the engines counted as above. Release 1.2's goals, 80%
of release 1.1's logic power in wide and narrow mode, follow the table of
release 1.4's.

.. list-table:: Power goals of release 1.4, from release 1.3 (run 023)
   :header-rows: 1

   * - Traffic
     - Release 1.3, top
     - Release 1.3, logic
     - Goal, top
   * - wide
     - 124.23 mW
     - 78.23 mW
     - 121.88 mW
   * - narrow
     - 74.51 mW
     - 28.51 mW
     - 73.65 mW
   * - idle
     - 71.09 mW
     - 25.09 mW
     - 61.05 mW

.. list-table:: Power goals of release 1.2, from release 1.1 (run 016)
   :header-rows: 1

   * - Traffic
     - Release 1.1, top
     - Release 1.1, logic
     - Goal, top
   * - wide
     - 175.90 mW
     - 129.90 mW
     - 149.92 mW
   * - narrow
     - 91.73 mW
     - 45.73 mW
     - 82.58 mW
   * - idle
     - 127.21 mW
     - 81.21 mW
     -

Floorplan
---------

Outline
~~~~~~~

The outline follows from the measured cell areas, the utilization targets
(58% in the engine, 52% at the top) and the 1.3:1 aspect. Areas are those of
the synthesized netlists after every flip-flop is swapped for its scan twin,
so scan is counted. The top's floorplan script computes the same figures from
the netlist on every run. The engine's takes the outline frozen at RTL freeze
and reports the share of its rows that the cells fill: 58.2%, with 1,973.5
um2 of cells after the scan swap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Engine
     - Top
   * - standard cells after the scan swap
     - 1,965 um2
     - 6,385 um2
   * - SRAMs
     -
     - 18,808 um2 (17 macros)
   * - engines, counted as 58% of each outline
     -
     - 8 x 2,119 um2
   * - area to place at the target utilization
     - 1,965 / 0.58 = 3,389 um2
     - 42,141 / 0.52 = 81,040 um2
   * - core
     - 71.766 x 47.250 um
     - 326.376 x 250.560 um
   * - die, with a 1.08 um margin
     - 73.926 x 49.410 um (3,653 um2)
     - 328.536 x 252.720 um (83,027 um2)

The engine's core is 175 rows of 0.27 um and 1,329 sites of 0.054 um. The top's
area gives a core 249.7 um tall at 1.3:1. The die height is that height plus
the margins, rounded up to the 2.16 um grid on which rows and M4 tracks meet,
and the width is 1.3 times the height. Two columns of four engines need
233.0 um with channels of at least 5 um, and the SRAM columns 221.3 um, so the
area decides the height, and the engine channels open to 11.07 um, under the
12 um limit. At the floorplan the flat utilization is 50.8%, which placement,
the scan chains, the clock trees and repair raise to 56.5% when routed (run
030); the engine goes from 58.2% to 62.7%.

The die outline of the top is 328.536 x 252.720 um (83,027 um2), wider
east-west, and the engine's is 73.926 x 49.410 um. These are the goals that
join the limits with the RTL freeze.

Placement
~~~~~~~~~

The engines stand in two columns of four, west and east, with their pins
facing the spine between them. The spine holds the 17 SRAMs in columns, with
their pin edges toward the logic that uses them, and the top's logic between
them. The replay tree runs along the spine, north of the synthesizer
keep-out. The keep-out is 40 x 35 um, centred on the south edge, and holds no
cell and no signal wire other than ``pll_hi`` and ``pll_lo``, which enter
through it and meet their test clock muxes, enable synchronizers and clock
gates placed mirror-image about its axis just north of it. The converter pins
are on the west edge, the ring pins on the north edge and the time outputs on
the east edge.

Power grid
~~~~~~~~~~

The engine has M1 and M2 rails on every row, M5 straps every 2.7 um and M6
straps every 5.4 um across the full die, which are its supply pins. The top
has the same rails, M5 and M6 straps every 5.4 um and M7 straps every 10.8 um.
The M7 straps cross the engines' M6 pins, and each SRAM's M4 supply pins meet
M5 straps of its own grid every 2.7 um. That grid keeps the standard-cell
straps 1 um from an SRAM, inside the 2 um that the rows keep, so every rail
that holds cells has vias up to M5 at the standard-cell strap pitch.

Clock trees
~~~~~~~~~~~

``core_clk`` leaves the test clock mux behind the glitch-free mux, just north
of the keep-out, and one trunk runs north on the die's axis to the root at
the height of the engines' clock pins. From the root an H-tree reaches the
eight engine clock pins with equal wire: a branch buffer at each column, and
a buffer midway between each pair of engines. The top's registers hang on a
tree of their own from the same root. Each SRAM clock gate stands beside its
SRAM, drives the clock pin through a branch buffer and takes a buffer of its
own from the register tree, so that the SRAM is clocked 5 ps ahead of the mean
register.

Every other clock gate on ``core_clk`` is found by its cell and placed at the
centroid of its registers before the trees are built. Its tree is about as
deep as the register tree, so it takes its clock from a feed buffer of its own
at the root, with relay buffers at most 45 um apart on the way to the gate.
After the SRAM gates are hung, the mean arrival of each gate's registers and
of the engines' registers is compared with that of the register tree, and
every branch that comes early gets delay buffers at its input until the next
would overshoot the latest branch. The route stage repeats this comparison on
the global routes, after setup repair and before hold repair. There it pads
the register tree and the gates' branches only to within 25 ps of the latest,
because the global routes price the tree builder's nets late against the
hand-built ones, and it leaves the engines' H-tree as the tree stage balanced
it. It also pads each SRAM that comes more than its lead ahead of the mean
register. Both stages print every branch against the register tree in their
logs. The project's target check holds the block's ``core_clk`` skew to a goal
of 80 ps, inside the limit of 100 ps.

``adc_clk``, ``ring_clk`` and ``scan_clk`` have small trees of their own from
their test clock muxes. The clock gates on ``adc_clk`` and on the ``pll_hi``
registers stay beside their registers, where placement puts them, and the tree
builder builds a tree below each of them as below the roots. In shift mode, delay buffers on ``scan_clk`` bring
every tree to the core tree's mean arrival, so the paths between trees need no
hold buffers.
