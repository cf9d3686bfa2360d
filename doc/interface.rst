Mica-BB interface
=================

This is what is seen at the ports and registers of ``mica_bb`` and of each
``corr_engine``. Function and arithmetic are in the Mica-BB specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pll_hi``
     - in
     - 1
     -
     - 1227.6 MHz source of ``core_clk`` in wide mode
   * - ``pll_lo``
     - in
     - 1
     -
     - 409.2 MHz source of ``core_clk`` in narrow mode, from the same VCO
   * - ``adc_clk``
     - in
     - 1
     -
     - converter clock, 122.76 MHz wide or 40.92 MHz narrow
   * - ``adc_data``
     - in
     - 16
     - ``adc_clk``
     - one sample, ``{Q1, I1, Q0, I0}``, valid 0.5 ns to 3.6 ns after the
       rising edge of ``adc_clk`` at the pin
   * - ``ring_clk``
     - in
     - 1
     -
     - 50 MHz ring clock
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring input flits
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring output flits
   * - ``pps_out``
     - out
     - 1
     - ``core_clk``
     - PPS strobe
   * - ``time_out``
     - out
     - 64
     - ``core_clk``
     - timescale, seconds in bits 63 to 32 and fraction in bits 31 to 0
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - converter reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every tree, opens every clock gate and drives
       each synchronized reset from its port
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 36
     - ``scan_clk``
     - chain inputs: 0 to 3 for the top, ``4 + 4 * e + n`` for chain ``n`` of
       engine ``e``
   * - ``scan_out``
     - out
     - 36
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``

``pps_out`` rises on the core clock edge at which ``time_out`` shows a new
second by a second crossing, and stays high for eight core cycles. Outside a
switch of the core clock's source that edge comes three core cycles after the
cycle in which the seconds field of the timescale increments, and
``time_out`` carries the timescale of that same pipeline stage.

A second crossing is a cycle in which the seconds field of the timescale
increments by one through the carry of its fraction, while everything added to
the timescale in that cycle, its increment with any step from ``TIME_STEP`` or
the clock filter, is at least 0 and below one second. A step forward of less
than a second that carries the fraction over is therefore a crossing and
pulses as one, and ``time_out`` shows its new second as ``pps_out`` rises. A
step of one second or more, a negative step and a ``TIME_SET`` start no pulse
in the cycle in which they land, even where the seconds field moves on by one.
The seconds field counts modulo 2^32, so its step from 0xffffffff to 0 is a
crossing and pulses. A second that a negative step has taken the timescale back below is crossed
again when the timescale reaches it.

Across a switch ``time_out`` is corrected for the mux dead time until the
switch has reached the timescale, so it can show a new second a few cycles
before or after the timescale's own crossing. On a switch to ``pll_hi`` whose
first edge comes in the cycle of a crossing or the cycle before, the
timescale crosses the second, falls back below it and crosses it again.
``time_out`` never moves back across a switch and shows each new second once,
and ``pps_out`` follows it, with one pulse rising with that new second in
either direction of the switch. A pulse that is high while the source changes
runs its eight core cycles across the switch, in both modes and the dead time.
A step back across a second is different. After a ``TIME_STEP`` or a step of
the clock filter that takes the timescale back below a second, ``time_out``
shows the earlier second, with no pulse, and when the timescale reaches the
second again that crossing pulses again. A crossing while a pulse is high
starts its eight cycles again, so a step back that lands within eight cycles
of the rise and returns to the second before the pulse ends gives one pulse
longer than eight cycles and no second rise. A ``TIME_STEP`` or clock filter
step that lands while a switch is on its way is added as at any other time,
and the switch's correction of ``time_out`` goes on. A ``TIME_SET`` that lands
then is taken as at any other time: ``time_out`` shows the set value plus the
time since the set, within one ``pll_hi`` period, and nothing of the switch
that came before the set is added to it. In release 1.2 the strobe followed the
timescale's crossings, so the switch to ``pll_hi`` above stretched the pulse
to between 11 and 15 core cycles, and a switch near a crossing in either
direction could pulse up to five core cycles away from the new second on
``time_out``.

A pulse starts at a second crossing only if ``CONTROL`` bit 5 (PPS enable) is
set in the cycle in which the seconds field increments, which for a new second
that ``time_out`` shows across a switch is the cycle three core cycles before
it shows it. The bit is clear after
reset, so no strobe is given for a timescale that software has not yet set or
steered. A pulse that has started always runs its eight core cycles. Clearing
the bit never shortens a pulse, and setting it never starts one between
crossings. ``time_out`` is not gated.

Engine ports
------------

All engine ports are on ``core_clk`` unless stated. Inputs are registered next
to their pins and outputs come straight from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - synchronized ring reset, active low, on ``ring_clk``
   * - ``replay_valid``, ``replay_data``
     - in
     - 1, 32
     - replay word
   * - ``load_valid``, ``load_addr``, ``load_data``
     - in
     - 1, 6, 32
     - load and swap beats
   * - ``store_valid``, ``store_addr``, ``store_data``
     - out
     - 1, 6, 32
     - store beats, two cycles after each swap beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring flits, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring flits, on ``ring_clk``
   * - ``test_mode``
     - in
     - 1
     - test mode, static
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Ring
----

The ring carries register accesses from the host. It enters at ``ring_in``,
passes the top's node (hop 0) and engines 0 to 7 (hops 1 to 8) in order, and
leaves at ``ring_out``. All ring logic runs on ``ring_clk``.

Packets
~~~~~~~

A packet is six 16-bit flits on consecutive cycles with ``valid`` high.
Packets are separated by at least one cycle with ``valid`` low.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:12
     - hop count
   * - 0
     - 11:10
     - type: 0 read request, 1 write request, 2 response
   * - 0
     - 9:8
     - status in a response: 0 done, 1 not ready, 2 no register, 3 no node
   * - 0
     - 7:0
     - tag, returned unchanged
   * - 1
     - 15:0
     - register address
   * - 2 to 5
     - 15:0
     - data bits 63:48, 47:32, 31:16 and 15:0

A node consumes a request whose hop count is 0, forwards any other request
with the hop count reduced by one, and forwards responses unchanged. The
consuming node performs the access and later sends a response with hop count
0 and the same tag and address. A request with a hop count above 8 passes
every node and leaves as a response with status 3, hop count 0 and its own
tag, address and data.

The host keeps at most one request on the ring. It sends the next request
only after the response to the previous one has left ``ring_out``. A node that
receives a request while its own response is pending drops that request.

Status 1 (not ready) is returned for any register of a node while the core
reset of that node is asserted, as seen through a synchronizer on
``ring_clk``. A request received then changes nothing; the one exception, a
write already taken by the core, is described under Resets.

Responses
~~~~~~~~~

Every request that is neither lost nor dropped gets one response. Its status, its effect and
the data flits of the response are as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Status
     - Effect
     - Data flits
   * - read of a register or memory word that the node maps
     - 0
     - none
     - the value read, 0 for a write-only register (``CLOCK_MEAS``,
       ``TIME_SET``, ``TIME_STEP``)
   * - write of a register or memory word that the node maps, other than a
       read-only one
     - 0
     - written, and for ``STATUS`` the sticky bits written with 1 are cleared
     - the data written
   * - write of a read-only register (access RO) or of a ``HISTORY`` or
       ``SUM`` word
     - 2
     - none
     - the data written
   * - read or write of an address that the node does not map
     - 2
     - none
     - for a write the data written, for a read not defined
   * - type 3, at any node
     - 2
     - none
     - the request's data flits
   * - any, at a node that sees its core reset
     - 1
     - none, except a write that the core took before the reset (see
       Resets)
     - for a write the data written, for a read not defined
   * - any, with a hop count above 8
     - 3
     - none
     - the request's data flits

The host ignores the data flits of a read response whose status is not 0.
``STATUS`` is the one register of access RO that takes writes, for its
write-1-to-clear bits.

Resets
~~~~~~

``ring_rst_n`` clears every ring node and the ring side of every ring-to-core
handshake, and the core side of each handshake is cleared by the same reset
synchronized into ``core_clk``. The ring reset ends at the first rising edge
of ``ring_clk`` at which the first stage of its synchronizer takes the port
high. That is the first edge after the release, or the next one when the
release falls in the setup window of that edge. Every node, the top's and each
engine's, leaves the reset in time for a request whose first flit is taken at
``ring_in`` on that edge, so such a request is served. A request or response on
the ring while the reset is asserted is lost without an answer, and so is a
request whose first flit is taken before the reset ends, even when its later
flits come after. The host repeats a request whose response has not arrived
after its own time-out.

A node sees its core reset through a synchronizer on ``ring_clk``. It answers
status 1 to a request when it sees the core reset asserted at the request's
last flit, or in any cycle after that until the core's answer arrives. A
request that the node receives while it sees the core reset changes nothing.
A write that has reached the core before the core reset is asserted can still
be done before the reset although it is answered with status 1, and it is
never done after the reset. A request that the core sees within 32 core
cycles of the release of its reset, one pending from before the reset or one
the node raised without seeing a short reset included, changes nothing: it is
answered with status 1, or, if the core had answered it before the reset,
with that answer again. The reset clears every
register, so this matters only for the context and code memories, and the
host reads such a word back after the reset. A node sees the end of the core
reset within four ring cycles of the release of ``core_rst_n``, before the
last flit of a request sent in the first ring cycle after the release reaches
it, so that request is served at the top and at every engine.

The converter reset reaches neither the ring nor the core side of any
handshake. Requests while ``adc_rst_n`` is asserted, and in the first ring
cycle after its release, are served as at any other time. From a mode request
until capture runs again, the chip keeps ``adc_clk`` at one rate, without a
pause, from its release of ``adc_rst_n`` to the fourth ``adc_clk`` edge after
it, since the count takes the first two periods after the reset from the
third (Mica-BB specification, Mode change, step 4). A pause or a change of
rate there puts an error into every tag until the next converter reset.

Engine registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ENGINE_INFO``
     - RO
     - 3:0 ``TAPS``, 63:4 zero
   * - 0x0001
     - ``PASS_COUNT``
     - RO
     - 31:0 passes served since the core reset (a pass is counted at its
       first replay word), 63:32 zero

Top registers
-------------

All top registers are in the core domain. Bits outside a register's fields
read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4d49434142420104
     - block identity and version (release 1.4; release 1.3 reads
       0x4d49434142420103, release 1.2 reads 0x4d49434142420102, release
       1.1 reads 0x4d49434142420101 and release 1.0 reads
       0x4d49434142420100)
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - 0 capture enable, 1 mode request (1 narrow), 2 carrier loop enable,
       3 code loop enable, 4 clock filter enable, 5 PPS enable (release
       1.1)
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 capture running (``CONTROL`` bit 0 set and no mode change holding
       capture), 1 narrow source selected, 2 mode change in
       progress, 8 loop processor overrun, 9 chunk overrun, 10 FIFO overflow
       (bits 8 to 10 are sticky and cleared by writing 1)
   * - 0x0003
     - ``EPOCH_CHUNKS``
     - RW
     - 0x2878
     - 7:0 chunks per epoch in wide mode (120), 15:8 in narrow mode (40); 0
       acts as 1. A chunk ends its epoch when its place in the epoch,
       counted from 1, is at least the field's value when the chunk starts,
       so a value written below the current place ends the epoch with the
       next chunk
   * - 0x0004
     - ``EPOCH_COUNT``
     - RO
     - 0
     - 31:0 epochs completed
   * - 0x0005
     - ``EPOCH_STAMP``
     - RO
     - 0
     - 47:0 chunk tag of the first chunk of the current epoch
   * - 0x0006
     - ``EPOCH_TIME``
     - RO
     - 0
     - timescale when that chunk's first word entered the chunk buffer
   * - 0x0007
     - ``GAP``
     - RO
     - 0
     - 31:0 capture gap of the last mode change, 63:32 mux dead time, both in
       ``pll_hi`` cycles
   * - 0x0008
     - ``CARRIER_GAIN``
     - RW
     - 0
     - 15:0 ``KP``, 31:16 ``KI``, both signed
   * - 0x0009
     - ``CODE_GAIN``
     - RW
     - 0
     - 15:0 ``KC``, signed
   * - 0x000a
     - ``CLOCK_GAIN``
     - RW
     - 0
     - 15:0 ``GB``, 31:16 ``GD``, both unsigned, 2^-16
   * - 0x000b
     - ``CLOCK_MEAS``
     - WO
     -
     - 31:0 bias measurement, signed, 2^-32 s
   * - 0x000c
     - ``CLOCK_STATE``
     - RO
     - 0
     - 31:0 bias estimate, 63:32 drift estimate, both signed, 2^-32 s
   * - 0x000d
     - ``TIME_INC``
     - RW
     - 0x37fa8d65b
     - 39:0 timescale increment per wide-mode core cycle, 2^-64 s
   * - 0x000e
     - ``TIME_SET``
     - WO
     -
     - sets the timescale
   * - 0x000f
     - ``TIME_STEP``
     - WO
     -
     - adds a signed step to the timescale
   * - 0x0010
     - ``TIME_NOW``
     - RO
     -
     - timescale when the read is served
   * - 0x0011
     - ``STAGE_WORD0``
     - RW
     - 0
     - staged context word 0
   * - 0x0012
     - ``STAGE_WORD1``
     - RW
     - 0
     - staged context word 1
   * - 0x0013
     - ``STAGE_TARGET``
     - RW
     - 0
     - 47:0 chunk tag at which the staged words apply
   * - 0x0014
     - ``STAGE_CONTROL``
     - RW
     - 0
     - 6:0 channel, 8 arm (write 1), read: 8 armed, 9 applied, 10 late
   * - 0x0020 + 2t
     - ``SIGNAL_A[t]``
     - RW
     - 0
     - signal type ``t`` (0 to 3): 31:0 carrier offset per wide-mode sample
       (2^-32 cycle), 63:32 code increment per wide-mode sample (2^-32 chip)
   * - 0x0021 + 2t
     - ``SIGNAL_B[t]``
     - RW
     - 0
     - 11:0 code length minus one, 12 BOC, 39:16 code-to-carrier ratio
       (2^-32), 43:40 tap spacing (1/16 chip)
   * - 0x1000 + 2c + w
     - ``CONTEXT[c][w]``
     - RW
     -
     - context word ``w`` of channel ``c``
   * - 0x2000 + 128n + c
     - ``HISTORY[n][c]``
     - RO
     -
     - 38:0 phase history of channel ``c`` for an epoch with count ``n`` mod
       16
   * - 0x3000 + 256k + 2c + a
     - ``SUM[k][c][a]``
     - RO
     -
     - 31:0 I, 63:32 Q of tap ``k``, channel ``c``, antenna ``a``
   * - 0x4000 + 1024m + 4w + q
     - ``CODE[m][w][q]``
     - RW
     -
     - chips ``64q`` to ``64q + 63`` of word ``w`` of code memory ``m`` (0
       to 2)

The signal type of a channel is bits 5 and 4 of its code select. Code ``n``
(0 to 47) lies in code memory ``n / 16``, words ``16 * (n mod 16)`` to
``16 * (n mod 16) + 15``, chip ``i`` in bit ``i mod 256`` of word
``16 * (n mod 16) + i / 256``. A chip bit of 1 means -1. Writes to quarters 0
to 2 of a code word are held, and a write to quarter 3 writes the held
quarters and itself to the memory. One set of held quarters serves every code
word, so a quarter 3 write commits the quarters last written, to whatever
word they were written for. A read returns the memory's quarter.

Channel context
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - carrier phase of antenna 0 (2^-32 cycle)
   * - 0
     - 61:32
     - Doppler, signed, 2^-42 cycle per wide-mode sample (the upper 20 bits
       are in carrier NCO units)
   * - 0
     - 62
     - enable
   * - 0
     - 63
     - carrier lock
   * - 1
     - 31:0
     - code phase, chip index in 31:20 and fraction in 19:0; the index must
       be below the code length of the channel's signal. A write that
       changes the code select while the channel's pass or loop work is
       under way can leave an index at or above the new code length, since
       the store writes back the phase that the work took at the old length.
       Later stores reduce such an index by the new length until the host
       sets the phase, so the host changes a channel's signal type with a
       staged write
   * - 1
     - 37:32
     - code select
   * - 1
     - 53:38
     - calibrated delay, 2^-11 chip, unsigned
   * - 1
     - 61:54
     - antenna 1 phase offset (2^-8 cycle)
   * - 1
     - 62
     - code lock
   * - 1
     - 63
     - spare, kept as written

Phase history entry
~~~~~~~~~~~~~~~~~~~

The entry that the loop processor writes for channel ``c`` at the end of an
epoch with count ``n`` (``EPOCH_COUNT`` before it increments) is
``HISTORY[n mod 16][c]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 38:27
     - chip index of the corrected code phase
   * - 26:16
     - chip fraction of the corrected code phase (2^-11 chip)
   * - 15:0
     - differenced prompt phase between the antennas, signed, 2^-16 cycle

Competing requests
------------------

Several units can reach one memory or register in the same cycle. The outcome
is fixed as follows, and the ring never changes the order of the block's own
work.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - context memory
     - turnaround, loop processor, staged write, ring
     - The turnaround goes first, then the loop processor, then the ring. A
       turnaround store writes back only the two phase fields (bits 31:0 of
       each word) of the channel it stores, so a ring write to any other field
       is kept. A ring write to a phase field of a channel whose pass is under
       way is overwritten by that pass's store, and the staged write is the way
       to set phases. The loop processor adds its phase steps and Doppler
       change to the values it reads back just before it writes, in adjacent
       cycles, so a ring write that comes between is kept and the loop's change
       is added to it.
   * - staged write
     - a chunk whose tag equals ``STAGE_TARGET``
     - The staged words replace both context words of the channel before T0 of
       that chunk, after the previous chunk's T16, so no store of an older
       pass can overwrite them. ``STAGE_CONTROL`` then reads applied. If the
       scheduler starts a chunk whose tag is greater than the target while the
       write is armed, the write is dropped and reads late.
   * - sum memories
     - turnaround, loop processor, ring
     - The turnaround goes first, then the loop processor, then the ring.
       Neither the loop processor nor the ring takes a sum memory in cycles
       4 to 45 of a turnaround (counted from 0), whether or not the
       turnaround uses that memory in the cycle, so an access that reaches
       the memories then waits for cycle 46. A ring read in that window
       returns the sums as the turnaround leaves them, those it stores
       included.
   * - code memories
     - turnaround window fetch, ring
     - The window fetch goes first. A ring write to a code that a channel uses
       takes effect for windows fetched after it, so the host changes a code
       only while no enabled channel uses it.
   * - history memory
     - loop processor, ring
     - The loop processor goes first. A ring read of the entry being written in
       the same cycle returns the new entry.
   * - timescale
     - steering, ``TIME_SET``, ``TIME_STEP``, mode change
     - ``TIME_SET`` wins over everything in its cycle. Steps from the clock
       filter, from ``TIME_STEP`` and from the mode change's dead time in the
       same cycle are all added.
   * - ``CONTROL`` mode request
     - ring write during a mode change
     - The change under way completes. The controller then compares the
       request with the selected source again and starts another change if
       they differ.
   * - any register
     - ring access during a mode change
     - Served. The access waits while ``core_clk`` is stopped for the mux dead
       time.
   * - any register
     - ring access during ``core_rst_n``
     - Answered with status 1 and no effect, except a write that the core
       took before the reset (see Resets).

Mode change with capture stopped
--------------------------------

A mode change requested while ``STATUS`` bit 0 is clear only switches the
source (Mica-BB specification, Mode change), and so does a change whose
capture the host stops before the epoch end that it waits for. Such a change
holds no pass, so the chunks that capture completed before it are processed
across the switch.

.. list-table::
   :header-rows: 1

   * - Item
     - Outcome
   * - pass under way at the switch
     - Runs with the increments of the mode in its control word, the mode
       selected when its turnaround wrote that word. ``core_clk`` stops for
       the dead time, which changes none of its sums.
   * - pass whose turnaround follows the switch
     - Runs with the increments of the new mode, also where its chunk was
       captured in the old one.
   * - chunk complete but not yet started
     - Waits until ``STATUS`` bit 2 clears, then runs in the new mode.
   * - epoch
     - The chunk under way keeps the place in its epoch that was fixed when
       it started, from the old mode's field of ``EPOCH_CHUNKS``. The first
       chunk to start after the change begins a new epoch: its tag becomes
       ``EPOCH_STAMP`` and its channels start from zero sums. An epoch that
       the chunk under way does not end is left unfinished, so the loop
       processor does not run for it and ``EPOCH_COUNT`` does not advance.
   * - channels
     - Not advanced.
   * - ``GAP``
     - Bits 31:0 read 0 and bits 63:32 the dead time.
   * - capture and sample count
     - With the converter running, capture stays held after ``STATUS`` bit 2
       clears, and ``STATUS`` bit 0 stays clear, until 16 converter periods
       measure the rate of the new source. The first new sample is the one
       after that, and it starts a chunk. Its count is that of the last
       sample before the request plus ``(G + 5) / 10``, with ``G`` measured
       as in a change under capture, although ``GAP`` does not show it. The
       16 periods are measured also while ``adc_rst_n`` is asserted: if they
       end before the reset does, nothing is held after it, and the count and
       chunks start from the end of the reset. Otherwise the count starts from
       the reset and the first new sample's count is ``(G + 5) / 10``, with
       ``G`` measured from the first sample after the reset (Mica-BB
       specification, Mode change, step 4).

To keep the results of every channel, the host requests such a change only
after the passes of the last chunk captured are over, which is at most two
chunk periods after it clears ``CONTROL`` bit 0.

Changes between releases
------------------------

Release 1.4 reads 0x4d49434142420104 at ``ID`` and keeps the register map
of release 1.3. Its function differs from release 1.3's in five points: a
``TIME_SET`` that lands while a switch of the core clock's source is on its
way leaves ``time_out`` right and the next second pulses (Top ports); after a
change with capture stopped, capture stays held, with ``STATUS`` bit 0
clear, until 16 converter periods measure the new rate (Mode change with
capture stopped); a word-1 write that changes the code select during the
channel's pass or loop work can leave a chip index at or above the new code
length (Channel context); a request that the core sees within 32 core cycles
of its reset's release is not issued, and is answered with status 1 or with
the answer given before the reset (Resets); and after a converter reset
during a mode change the count runs from the count-0 sample (Mica-BB
specification, Mode change, step 4). Release 1.3 reads 0x4d49434142420103 at ``ID`` and takes ``pps_out`` from the
new seconds that ``time_out`` shows across a switch, as described under Top
ports. Release 1.2 has the function and register map of release 1.1 and reads
0x4d49434142420102 at ``ID``. Release 1.1 adds ``CONTROL`` bit 5 (PPS enable) and reads 0x4d49434142420101
at ``ID``. In release 1.0 ``CONTROL`` bit 5 is not stored (it reads 0),
``pps_out`` pulses at every second crossing from reset, and ``ID`` reads
0x4d49434142420100. Everything else, the timing of ``pps_out`` included, is
the same in both releases. The responses, the second crossings by a step,
the sum memories' window and the mode change with capture stopped are
described from release 1.2 on, and releases 1.0 and 1.1 behave in the same
way.
