Directed mode-change test
=========================

The directed mode-change test (``make mode-change``) failed at commit
8405e9e on two open items, ``mode_change_time`` and ``mode_change_lock``, and
fails the same way at 00b9465. This run finds the cause of each, changes the
timescale and the test case, and makes the test compare every context word
that it reads with the reference model, bit for bit. The runs use seed 1 and
Verilator unless the record says otherwise. The final runs are at 03dfad9 with
the changes of this record.

Timescale lag
-------------

The timescale took its increment from ``narrow_selected``, the ``pll_lo``
enable of the glitch-free mux after a two-stage synchronizer on ``core_clk``.
The first two edges of a new source were counted in the old mode, and the
dead time was added only when its measurement arrived a few edges later, so
``time_out`` fell behind real time by up to 5.82 ns during a switch to narrow
mode. The mode controller's request comes earlier, but it reaches the mux
through the enable synchronizers on ``pll_hi`` and ``pll_lo``, which take it
on one edge or the next. The core therefore cannot tell from the request
which of its edges is the last of the old source, and no core register tells
the first new edge from an old one. Only the enable itself does.

The timescale now reads the enable on every core clock edge without a
synchronizer. The enable rises only while ``core_clk`` is stopped, half a
``pll_lo`` period before the first ``pll_lo`` edge, and falls only on a
falling edge of ``pll_lo`` while ``pll_lo`` drives ``core_clk``, so it never
changes near a core clock edge. On the first new edge it selects a
``time_out`` that already holds the new increment and the dead time, the
count takes the switch's step on the next edge, and ``time_out`` is corrected
for five edges until the step reaches it. Both sums are formed from
registers, and the enable drives only the final select. The dead time is
measured only after the first new edge, so the switch takes three ``pll_hi``
periods. The mux measured three to ``pll_hi`` and two to four to ``pll_lo``
over twelve ``pll_lo`` phases of the mode controller's unit bench, and the
difference is paid out one ``TIME_INC`` per cycle either way when the
measurement arrives. The enable leaves the clock and reset unit as
``narrow_enabled``.

Lock flags
----------

The testbench now logs every converter edge with the line that it drove,
each change's epoch count and ``GAP``, and every context read. At the end the
reference model replays the chunks that capture took and checks each read
against the context states that can be in the memory during the read
(Verification plan, Mode-change test). On the old case all 1,449 reads equal
the model's contexts bit for bit, lock flags included, while the model sets
the code flag of as few as 6 of 128 channels in a single one-chunk epoch, and
of 77 on average before the first change. The RTL follows the model, so the
case gave the loops too little to hold a single-epoch flag:

* In one chunk, 8.5 chips of GPS L1 C/A, the code discriminator spreads by
  0.30 against a flag bound of 0.25. Most of it is the partial correlation
  with Galileo E1 on the same carrier and of each code with itself over so
  few chips, so a stronger signal does not help (0.31 at 1.5 times the
  amplitude).
* In narrow mode a chip is a whole number of samples, so the discriminator
  moves in steps, and E1's BOC discriminator at 3/16 chip cycles between
  0.17 and -0.17.
* The channels start up to 0.3 chip off and need about nine epochs to pull
  in, and the first lock read came after eight.

The case now runs epochs of 24 wide or 8 narrow chunks (196 us), tracks GPS
L1 C/A and BeiDou B1I at 1/4 chip and E1 at 1/16 chip, and the test waits
twelve epochs before its first lock read. The case holds 1,126,400 sample
lines (5.6 MB), of which the run takes 1,040,480. The lock flag check is
unchanged. A trial that kept the half-chip spacing for GPS and B1I cleared
the B1I flag of a tracked channel in the first narrow epoch after a change,
where the sample grid alone moves its discriminator by up to 0.19, so both
moved to 1/4 chip.

Results
-------

The final run::

    2883.38 us: 128 of 128 channels locked in wide mode before the first change
    mode change results
     #     to  request switched     done   gap dead    stop    high     low    time accesses worst lost stat  ctx tracked  phase locked
     1 narrow  2883.38  2892.26  2907.20 11581    2   3.954  0.4073  0.4073   1.164     1913    43    0    0    0       0 0.0043    128
     2   wide  4316.94  4518.77  4524.69 30251    3   1.748  0.4073  0.4073   0.233     2164    41    0    0    0       0 0.0118    128
     3 narrow  5918.99  5929.35  5944.31 11650    2   3.954  0.4073  0.4073   1.164     1915    43    0    0    0       0 0.0063    128
     4   wide  7353.49  7356.45  7362.38 31211    3   1.748  0.4073  0.4073   0.233     1896    38    0    0    0       0 0.0081    128
    model check: 767 chunks and 4 changes replayed, restarts within 0.77 pll_hi periods of GAP
    model check: 41 epochs, at least 128 of 128 code flags set in each from epoch 12
    model check: 3378 context reads, 3184 equal the model's latest state, 194 an earlier state within its window, 0 equal no state
    11784 ring accesses, 3378 context reads, 8756.6 us simulated, last sample line 1040480 of 1126400, 0 errors
    MODE TEST PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - New case only
     - New case and timescale
   * - ``time_out`` spread across the changes to narrow
     - 5.82 ns, 4.89 ns
     - 4.89 ns, 4.89 ns
     - 1.16 ns, 1.16 ns
   * - ``time_out`` spread across the changes to wide
     - 1.86 ns, 1.86 ns
     - 1.40 ns, 1.86 ns
     - 0.23 ns, 0.23 ns
   * - channels locked after each change
     - 84, 105, 79, 78
     - 128 each
     - 128 each
   * - lock flags of tracked channels found clear
     - 12
     - 0
     - 0
   * - context words read that equal the model's
     - 1,449 of 1,449 (model check run on the old case)
     - 3,378 of 3,378
     - 3,378 of 3,378
   * - lost accesses and answers other than status 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - shortest ``core_clk`` phase
     - 0.4073 ns
     - 0.4073 ns
     - 0.4073 ns
   * - errors
     - 240
     - 2
     - 0

The shortest phase equals the high phase of ``pll_hi``, so no pulse is
shorter. The worst spread with the new timescale is 1.16 ns to narrow mode,
where the dead time was two and ``time_out`` ran one ``pll_hi`` period ahead
until it was paid, and 0.23 ns to wide mode, against the test's 3 ns.

The same test ran on the routed netlists of the top and the engines as they
stood in the build folder (layout of the frozen RTL, so without the timescale
change), in the simulator at four threads without delays, in 20 minutes. It
gave the figures of the column "New case only" exactly. Its model check was
run again on the kept log, since that run's testbench still wrote a line that
the check no longer reads, and found 3,378 of 3,378 reads equal to the model.
The test then ran on the routed netlists of the layout with the changed
timescale, the same netlists (by checksum) that the release run of commit
50f8b4c rebuilt and signed off, in 23 minutes at four threads. It passed with
the figures of the last column exactly: 128 of 128 channels locked, spreads of
1.164 ns and 0.233 ns, 3,378 of 3,378 context reads equal to the model, and
0 errors.

Further checks of the final state, all passing: the timescale unit bench
(837 edges compared, 256 of them in eight switches with dead times of two to
five), the mode controller unit bench for eight ``pll_lo`` phases (the worst
``time_out`` error at any edge 2.16 ``pll_hi`` periods against its bound of
2.3), the mode controller advance bench, and ``make test``. The model check
failed, as it must, on a log with one bit of one read flipped (one read),
with ``GAP`` of the first change 10 higher (2,713 reads), and with the chunks
of the first narrow segment one sample late (2,602 reads). The sign-off
command on the top, ``--only lock,design,bench,coverage,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  bench        17 of 17 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 811 s
            note: survivor 27 (all): rtl/top/timescale.sv:93: bit 1 of the value after 'multiple = multiple + 3'd1;' stuck at 1 in 'multiple - 3'd1', in the logic of u_timescale.multiple (Yosys's $sub, pin A, bit 1 of 3)

The top covers 98.1% of lines and 97.5% of branches and catches 27 of 30
and 15 of 20 mutants, one fewer of the 30 than before. The new survivor acts
only while a dead time below three is paid out in wide mode. The mux never
measures less than three on a switch to ``pll_hi``, so no case of the top can
reach it, and the timescale unit bench now switches to wide mode with a dead
time of two and catches it. The engine's run with the same options also
passes, with 95.7% of lines, 95.5% of branches, 29 of 30 and 15 of 20
mutants, and the survivors already listed in the Verification plan.

What failed or went unchecked
-----------------------------

* The read of the mux's ``pll_lo`` enable is a crossing without a
  synchronizer. Its safety rests on the reasoning above, on this test, the
  timescale unit bench and the mode controller unit bench, not on a proof.
  The sign-off crossing check first failed it as a synchronizer whose first
  stage fans out, and passes it (21 of 21) once it is listed as an ``other``
  crossing with that reason; the check does not verify the reason.
* Laid out with the rest of the design, the changed timescale meets timing:
  ``signoff run --only slack`` passed 54 of 54 items, with setup at
  +54.0 ps and hold at +16.9 ps.
* The context check places each context write in a window after the chunk's
  last sample. In 446 of the 3,378 reads two to four states are possible, so
  a write lost within one chunk would pass there.
* The test runs one seed, that is one phase of ``pll_lo``.
* In narrow mode the E1 discriminator at 1/16 chip can still rest 0.09 from
  zero, and after a switch start one step further out, so the case's margin
  depends on where its chips fall on the sample grid. No signal level holds
  single-epoch code flags at one-chunk epochs.
* The branch that pays out a dead time below three in wide mode is not
  covered by the top's cases, for the reason above.
