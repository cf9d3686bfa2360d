Resets in mid-traffic and the first access after them
=====================================================

The testbench gained commands that assert and release a reset while ring
accesses run (``reset_assert``, ``reset_release``, ``lost_read``,
``write_status``), and the case ``reset_traffic`` asserts the ring, converter
and core resets one at a time while capture, passes and the loops run. Each
reset meets a request on the ring, and each release is followed by a request
in the first ring cycle after it, at engine 0 (hop 1) and at the top (hop 0).
The cases are listed in the verification plan (Resets).

First access after the ring reset
---------------------------------

Before any change, the request sent in the first ring cycle after
``ring_rst_n`` was released was served at both nodes. The verbose log of the
frozen RTL shows the read of ``ENGINE_INFO`` at engine 0 right after a ring
reset that lost a read on its way there, and the write to the top after a
later ring reset::

    86475.000 ns: hop 1 read 0000 data 0000000000000007 status 0
    87215.000 ns: hop 1 read 0001 data 0000000000000019 status 0
    90835.000 ns: hop 0 write 0011 data 5a5a0f0fc3c3a5a5 status 0
    91575.000 ns: hop 0 read 0011 data 5a5a0f0fc3c3a5a5 status 0

The ring reset reaches engine 0's node through four ring registers (two
synchronizer stages, one pipeline stage in the top and one at the engine's
pins), and the first flit reaches that node's input register through four as
well (the ring entry stage, the top node's input and output, and the engine
node's input). The node therefore leaves its reset at the edge on which the
header reaches its input register. There is no spare edge, and none is
needed, so the RTL was not changed. A request whose first flit comes in the
last cycle of the reset is lost at both nodes, which the case also checks.

Copies of the RTL with one change each, outside the repository, show what
the new case catches that the earlier ones did not:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_ring``
     - ``reset_traffic``
   * - as frozen
     - pass
     - pass
   * - engine ring reset through two stages in the top
     - pass
     - fail: no response within 1000 ring cycles to the read of engine 0 in
       the first cycle after the release
   * - ring entry stage removed
     - fail: the first read of the top is lost
     - fail: the first requests to engine 0 and to the top are lost
   * - ring node's view of the core reset tied released
     - pass
     - fail: requests during the core reset wait for a core that never
       answers

Core reset
----------

The first draft of the case reset the core in pass 5 of the last chunk of an
epoch. Ten context words of the slot 0 to 4 channels then differed from the
model, in Doppler, phase and both lock flags::

    read 1000 at hop 0 gave c34e5e2981730b55, expected c349905f80e4a106
    read 1001 at hop 0 gave 4c000000106745d7, expected 0c00000010678ec7

These are exactly the model's values after an epoch end run on the partial
sums. The loop processor takes each slot's channels after that slot is
stored in the last chunk of an epoch, so the slots stored before the reset
had their update while ``EPOCH_COUNT`` stayed at 2. The model runs the loop
processor only at a whole epoch's end, so the case now resets the core in the
first chunk of an epoch, and the last-chunk case is listed as not covered.

Probes moved the core reset against a single access. A read of engine 0 was
answered status 1 when the reset came 6 to 11 ring cycles after its first
flit (at the last flit for 6 and 7, while it waited for the core for 8 to 11)
and served from 12 on, so the case places the reset at 9. A write to a
context word at the top was answered status 1 for 6 to 9 cycles and served
from 10 on, and at 9 it was done although answered status 1. The interface
(Resets) now states that outcome. It is not checked by a case.

Results
-------

``make test`` passed: the model's tests, the committed cases equal to the
generator's, and all eleven cases of the testbench. Wall times of each case,
from ``make bench`` and from the sign-off benches of the second pair of runs
below, with the machine less loaded than in the first pair:

.. list-table::
   :header-rows: 1

   * - Case
     - ``make bench`` (ms)
     - engine sign-off (s)
     - top sign-off (s)
   * - workload
     - 5,026
     - 4.24
     - 6.59
   * - code_wrap_wide
     - 3,431
     - 4.24
     - 4.27
   * - code_wrap_narrow
     - 2,893
     - 2.90
     - 2.89
   * - doppler
     - 1,860
     - 2.13
     - 1.67
   * - mode_round_trip
     - 1,890
     - 1.15
     - 1.17
   * - reset_core
     - 1,523
     - 1.71
     - 1.99
   * - reset_ring
     - 1,441
     - 1.61
     - 1.66
   * - reset_traffic
     - 1,452
     - 1.32
     - 1.77
   * - reset_adc
     - 1,438
     - 1.07
     - 1.64
   * - staged_write
     - 1,367
     - 2.30
     - 1.37
   * - ring_registers
     - 883
     - 1.18
     - 1.76

The sign-off bench holds all runs of a level together to 40 seconds. With
``reset_traffic`` the eleven runs took 23.2 s of simulation at the engine and
24.9 s at the top. In the first pair of runs, on a loaded machine, the ten
runs without it took 27.4 s and 29.4 s, and ``reset_traffic`` took 2.2 s
when run by hand on that build, so the worst sum seen is about 31.6 s.

The first pair ran the configurations as they were before the case joined
their bench lists::

    signoff run signoff/corr_engine.toml --only lock,design,bench,coverage,mutants -j 4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 652 s

    signoff run signoff/mica_bb.toml --only lock,design,bench,coverage,mutants -j 4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  bench        17 of 17 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 977 s

The second pair ran ``--only design,bench,coverage,mutants`` on a copy of
the working tree whose two design descriptions list ``reset_traffic`` after
``reset_ring``. Every check passed at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, without
     - Engine, with
     - Top, without
     - Top, with
   * - lines covered
     - 95.70%
     - 97.31%
     - 98.27%
     - 98.55%
   * - branches covered
     - 95.51%
     - 96.79%
     - 97.64%
     - 97.84%
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 15 of 20
     - 15 of 20
     - 15 of 20
     - 15 of 20

The status 1 answers of a ring node, at the last flit and while a request
waits for the core, had not been reached by any earlier case and are now
covered. The survivors are the ones that the verification plan lists. Two of
them are in the ring handshake (an early accept in the engine, and
``~abandoned`` stuck at 1 in an engine), and no ring reset reaches them
because an engine answers its register port within two core cycles, before
the ring reset's synchronizer in the core domain releases.

Not checked
-----------

Both design descriptions now list ``reset_traffic`` after ``reset_ring``, so
the sign-off bench at each level runs it. A release inside the setup window of the ring
reset synchronizer, the write done under a status 1 answer, and a core reset
in the last chunk of an epoch are not run.
