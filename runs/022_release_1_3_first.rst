Release 1.3, first release run: flat timing short by 0.24 ps
============================================================

``make signoff ECO=pps_once SIGNOFF_WHOLE_JOBS=8 SIGNOFF_RUN_FLAGS=--record``
ran in a fresh clone of commit 56ea5a2 with an empty build folder. It was
stopped after its sixth step, once flat timing had failed, so that the fix
could go into a second release run (run 023)::

    PASS signoff-engine (1097 s)
    PASS eco-start (564 s)
    PASS signoff-eco (2661 s)
    PASS scan-shift (3 s)
    PASS four-state (92 s)
    PASS targets (28 s)
    FAIL flat-timing (24 s)
    FAIL: block_slow_wide:setup

``eco-start`` rebuilt release 1.2's top from the RTL and found its DEF,
netlist, GDS and SPEF equal to run 019's by checksum. Both levels signed
off::

    SIGNOFF PASS corr_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mica_bb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with +2.6 ps of setup (wide, SS) and +16.8 ps of hold (FF) at the top, a
block skew of 71.7 ps at SS and 66.3 ps at FF, 498 cells added and 47
removed. The project's flat timing of the top with its eight engines, on the
flow's parasitics, found the path of run 021's last setup miss 0.24 ps
short::

    region mica_bb setup -0.24 -0.24 1 u_timescale.pps_remaining[0]$_SDFFE_PP0P_/D

The path runs from the ``pll_lo`` enable's synchronizer through the pulse
decision of the new PPS logic. The RTL of 56ea5a2 lets the enable pick
between two finished decisions, but synthesis shares the carry selection and
put the enable ahead of the compares again, about fifteen cells from the
register. Commit ad62279 keeps both decisions (``(* keep *)`` on
``first_pulse`` and ``lead_pulse``), which grows the cones from 263 to 355
cells. In a development build of that change the ECO's top had +21.8 ps on
extracted wires before the last repair, and flat timing passed with +24.5 ps
of setup at the top, its worst path now a release path
(``u_timescale.lead_correction[21]``).

Not run in this release run: views-sdc, power, the ECO's tests in its tree,
the reproduction and the mode-change tests; run 023 ran them.
