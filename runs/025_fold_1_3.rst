Release 1.3 folded into the RTL, and the PPS and mux benches
=============================================================

Release 1.3's patch (``eco/pps_once.patch`` at commit ad62279) was applied to
the RTL, the unit testbenches, the cases, the model and the generator, the
Makefile and the four-state bench at commit 55b7e42, and ``ID`` was set to
0x4d49434142420104. The ECO's own files (patch, settings, start checksums,
clock step, sign-off configuration and design description) left the
checkout, which keeps the generic ECO stage. Release 1.3 rebuilds from
ad62279 with ``make signoff ECO=pps_once``.

The cases generated for release 1.4 were compared with release 1.3's
(``model/gen_cases.py --release 1.4`` against the cases that the patch brought).
They differed in 17 of 17 script files and in nothing else, and only in the
lines that read ``ID``::

    16 poll 0000 4d49434142420103 ffffffffffffffff 100  ->  ...0104
     6 read 0000 4d49434142420103 ffffffffffffffff      ->  ...0104
     1 poll 0000 4d49434142420103 ffffffffffffffff 20   ->  ...0104

``make model-test``, ``make cases``, ``make unit`` and ``make bench`` then
passed on the folded checkout, ``pps_switch`` among the 16 cases, with
``glitch_free_mux_tb`` failing as the listed miss of release 1.3.

Glitch-free mux bench
---------------------

``glitch_free_mux_tb`` had connected the timescale's ``narrow_selected``
input, which release 1.0 renamed to ``narrow_enabled`` when the timescale began
to read the mux's raw ``pll_lo`` enable, so it did not compile. Fed from
``narrow_selected``, as the old bench expected, the timescale takes each
switch two core edges late, which gives the 4.73 ``pll_hi`` periods that a
renamed copy had missed by. The bench's expectation was the older rule. It
now connects the unit's ``narrow_enabled`` as the top does and judges
``time_out`` against the specification's rule (Timescale and PPS): within one
``pll_hi`` period and one unit of 2^-32 s outside a switch, within two and
two units during one. It checks every dead time of each switch and keeps its
mux checks. Over the ``pll_lo`` phase stepped from 0 to 2,443 ps in 5 ps steps
(489 runs, seed 1), the worst errors were 1.14 periods outside a switch and
2.27 during one. The run at phase 0, where both sources' edges coincide, sees
no dead time of 2 to ``pll_lo`` and fails on the coverage check alone. Three
bad copies of the RTL each failed it (the old port, a first correction of 2
``TIME_INC`` in place of 5, a dead time of 2 reported to ``pll_hi``).

PPS across a switch
-------------------

The specification now gives the outcome of a step back that lands within
eight cycles of the crossing before it (the pulse restarts its eight cycles)
and of a step or set during a switch. The timescale's unit bench runs pulses
that span the switch (112 switches to wide and 168 to narrow), 40 steps back
near the crossing in each mode, and steps in a switch (270 to narrow and 180
to wide of each kind). A new bench, ``timescale_set_tb``, runs sets in a
switch. On the RTL of release 1.3 it failed: for a set from three edges before
to one after the first new edge the switch's step was still added, leaving
``time_out`` off by up to 49 units of 2^-32 s, a dead time that arrived after
the set was still paid out, and 48 of the 270 sets to narrow gave no pulse
for the next second. The timescale of release 1.4 chooses the step by where
the set landed, drops the dead time payment of a switch that began before the
set, and zeroes the correction where ``time_out`` shows the set. The bench
then passed with 270 of 270 and 180 of 180, and ``make bench`` and the
mode-change test passed. The model follows the same rule and its tests cover
each outcome.

``pps_switch`` gained nine switches to narrow at a crossing, placed with seeds
1 to 7 so that the new second reaches ``time_out`` 0 to 4 edges after the
first ``pll_lo`` edge. A copy of the RTL with the pulse decision taken from the
lead crossing alone failed it with six errors, all in the new attempts. The
sign-off bench runs ``pps_switch`` in place of ``code_wrap_narrow``, which runs
in ``make bench``. A pulse that spans a switch, a restarted pulse and a step
or set during a switch cannot be judged by the locked testbench, which wants
eight cycles of one mode for every pulse and re-anchors its time after a set;
the unit benches cover them (Mica-BB verification plan, PPS strobe).

Not run
-------

No layout was built for this record. The views read-back check added beside
it (``make views-read``) ran on release 1.3's views and passed 18 of 18
sessions, and caught each of its three bad inputs.
