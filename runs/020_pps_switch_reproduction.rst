PPS across a mode switch: the fault on release 1.2
==================================================

Release 1.2 gives ``pps_out`` a stretched pulse where a switch to wide mode
meets a second's crossing. A switch to ``pll_hi`` adds three ``TIME_INC`` on
its first two new edges, with the narrow increment still in the base
register, and takes six back on the third. Where the first new edge comes in
the cycle of a crossing or the cycle before, the count crosses the second,
falls back below it and crosses it again, and the second crossing flag
reloads the pulse counter. ``time_out``, which the switch's correction keeps
on real time, shows the new second once. A sweep of both directions also
showed that the pulse follows the count's crossing while ``time_out`` does
not, so near a crossing the pulse can rise up to five core cycles away from
the new second on ``time_out``, in both directions of the switch.

The tests of release 1.3's ECO (``eco/pps_once.patch``) were written first and
run on release 1.2's RTL. ``make ECO=pps_once eco-reproduce`` runs the
tree's ``pps-switch-earlier`` on a copy of this checkout's RTL, which is
release 1.2's. It passes only if the timescale's unit bench fails with a
stretched pulse and the case ``pps_switch`` fails first on a PPS error, and it
did (16 s at one thread)::

    timescale_tb FAIL (exit 1)
    switch to wide: 464 runs, 400 with one pulse of 8 cycles with time_out's new second, 32 with the count crossing twice
    pps_switch               FAIL      311 ms  45.955 us simulated, 19 errors
    ERROR at 4387.029 ns, script line 11: pps_out rose 4388.028 ns after time_out last showed a new second
    ERROR at 4387.029 ns, script line 11: pps_out rose 993.524 ns after the last change of the seconds field
    ERROR at 4387.845 ns, script line 11: pps_out did not rise with second 20 although the PPS enable was set

The unit bench's log gives every failing switch, among them::

    ERROR: tb/unit/timescale_tb.sv:393: switch to wide at -1 from the crossing, phase 0, dead time 3 measured 2 edges on: PPS high for 15 cycles
    ERROR: tb/unit/timescale_tb.sv:398: switch to wide at 1 from the crossing, phase 0, dead time 3 measured 2 edges on: time_out shows the new second at edge 27205, PPS rises at edge 27202
    ERROR: tb/unit/timescale_tb.sv:398: switch to narrow at -5 from the crossing, phase 0, dead time 2 measured 2 edges on: time_out shows the new second at edge 101845, PPS rises at edge 101849
    TEST FAIL: 472 errors

and ``pps_switch`` later shows the stretch through the locked top-level
testbench::

    ERROR at 14719.415 ns, script line 25: pps_out high for 10.590 ns, not 8 core cycles
    ERROR at 19880.720 ns, script line 32: pps_out high for 12.219 ns, not 8 core cycles

.. list-table:: Failing switches on release 1.2 (position: first new edge against the crossing that the old mode would make, in core edges)
   :header-rows: 1

   * - Switch
     - Positions
     - Failure
     - Switches
   * - to ``pll_hi``
     - -1, 0
     - pulse of 11 to 15 cycles, the count crossing twice
     - 32
   * - to ``pll_hi``
     - 1, 2
     - rise one to three edges away from the new second on ``time_out``
     - 32
   * - to ``pll_lo``
     - -14 to 2
     - rise one to four edges after the new second on ``time_out``
     - 408

The steps back across a second, by ``TIME_STEP`` and by the clock filter in
both modes, pass on release 1.2, as the specification's rule for steps is
unchanged.

First fix, and the fix
----------------------

A first RTL marked the first two low-segment edges of a switch to wide mode
at the crossing flag and ignored crossings there. It ended the stretch, but
the same tests still failed on the misplaced pulses (440 errors in the unit
bench, 8 in ``pps_switch``, the first being the rise 4388.028 ns after
``time_out`` showed its second), so it was dropped. The locked testbench
requires the rise on the edge at which ``time_out`` shows the new second, and
release 1.3 makes the pulse follow ``time_out``: it registers the carry of
the switch's correction into ``time_out``'s seconds field (borrow, none or
carry) and starts a pulse at a crossing of the count with that carry
unchanged, or where the carry rises by one while the count's seconds field
stays. Outside a switch the carry is always "none", so the strobe is as
before. A later change let the ``pll_lo`` enable pick between the two
finished decisions, after the sign-off timing of the first routed ECO showed
its half-cycle path to ``pps_remaining`` 4.0 ps short (run 021), and commit
ad62279 keeps both decisions through synthesis (run 022).

On release 1.3's RTL in the ECO's tree the same tests pass (``make
ECO=pps_once eco-bench eco-unit``, one thread, 49 s and 5 s)::

    switch to wide: 464 runs, 464 with one pulse of 8 cycles with time_out's new second, 32 with the count crossing twice
    switch to narrow: 696 runs, 696 with one pulse of 8 cycles with time_out's new second, 0 with the count crossing twice
    timescale_tb pass (exit 0)
    pps_switch               pass      387 ms  45.955 us simulated, 0 errors

``eco-bench`` passes the model's tests, the case check (release 1.3's cases
equal the generator's output) and all 17 cases. ``eco-unit`` passes nine unit
benches; ``glitch_free_mux_tb`` fails as a listed miss, since it still
connects a timescale port that release 1.0 renamed, and fails on
release 1.2 too. ``pps_switch`` also passed with seeds 1 to 60 on release
1.3 and failed with seeds 1 to 12 on release 1.2, in runs outside the
repository.

What was not run
----------------

- ``pps_switch`` places switches to wide mode only; the switches to narrow
  mode near a crossing run in the unit bench alone.
- A pulse that spans a switch is not placed at the top, since the locked
  testbench accepts only eight core cycles of one mode.
- A step back that lands within eight cycles of the crossing before it, and
  a set or step during a switch, are not run.
