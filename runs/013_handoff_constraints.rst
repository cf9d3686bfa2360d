Hand-off constraints
====================

The release 1.0 views held each mode's constraints as the repository has
them, copied into ``views/constraints/`` at both levels, and the copies
without ``set_driving_cell`` from which the Liberty views are written. All of
them source the sign-off installation's procedure that resolves each port budget
against the mean clock arrival, so chip integration could not read them
alone. The layout and its databases were not touched: every run below reads
the release 1.0 ``final.odb`` and ``final.v`` of both levels, and the Liberty,
LEF and SPEF views came out byte for byte as before after each change.

First fix: the Liberty sessions
-------------------------------

Commit 2b0c230 had each mode's slow-corner Liberty session in the router's
timer write the mode's constraints with ``write_sdc`` after the timing model,
with the driving cells read back in. A first form of the comparison (openroad
sessions on the final netlist and the views' SPEF, slow and fast corners
only) showed that these files did not time as the project's constraints:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Endpoints that moved by more than 0.5 ps
     - Largest difference
   * - wide and narrow, slow
     - none (68 ring port paths moved by 0.15 ps)
     - 0.15 ps, ``ring_out_data[5]``
   * - shift, slow
     - 3,059
     - 6.68 ps, ``u_registers.signal_code_inc[77]/D``
   * - wide and narrow, fast
     - 205
     - 1.22 ps, ``u_ring_entry.out_data[4]/D``
   * - shift, fast
     - 3,059
     - 4.41 ps, ``ring_out_valid``

The procedure takes one branch in the router's timer and another in openroad,
which sign-off runs. In the router's timer it ranks only rising-edge registers
outside macros and clock gates, and the Liberty sessions read their
constraints without driving cells, so it picked other reference registers
(in shift mode ``u_chunk.fill_time[42]`` against
``g_sum[0].u_sum_ram.read_data[48]`` in openroad). A file resolved at the
slow corner also names a register that is not the nearest to the mean at the
fast corner, which moved the ring ports by 1.2 ps.

Fix
---

Each hand-off file is now written by ``write_sdc`` in an openroad session of
its own (``flow/handoff_sdc.tcl``), one for each mode and corner, that reads
the final netlist, the corner's SPEF and the mode's constraints as sign-off
lists them, with the functional modes' scan-idle file merged in (18218e9 for
the top, d2b715b for the engine). ``make views`` writes nine files at each
level and no longer copies the constraints into the views folder. The views
rules of the top read their database from ``TOP_VIEW_DIR``, so that another
top database can be given. A top session takes about 1.5 minutes. The
rebuild at d2b715b, with the Liberty sessions one at a time and the 18
files' sessions four side by side, took 7 min 23 s. Since 893ea5d each level
runs its constraint sessions in a sub-make of four, and writing all 18 files
from scratch took 6 min 30 s. The new files equalled the earlier ones except
for the order of four derate lines in the top's shift file at the slow
corner, since ``write_sdc`` does not keep a fixed order there.

Result
------

``make views-sdc`` at d2b715b ran 36 openroad sessions (four side by side, 8
min 55 s) and passed, and again on the files rewritten at 893ea5d (18 sessions
on the hand-off files, 5 min 25 s): for both levels, all three modes and the slow, typical
and fast corners, the hand-off file and the project's constraints gave the
same clocks, the same worst slack of every path group and of every endpoint
(largest difference 0.0000 ps against a tolerance of 0.01 ps) and the same
unconstrained endpoints, and no file sources or names another file.

::

   top_slow_wide: 5 clocks, 11 path groups (largest difference 0.0000 ps), 40660 endpoint slacks (largest difference 0.0000 ps), 4 and 4 unconstrained endpoints
   top_slow_shift: 3 clocks, 3 path groups (largest difference 0.0000 ps), 34902 endpoint slacks (largest difference 0.0000 ps), 1707 and 1707 unconstrained endpoints
   engine_fast_wide: 2 clocks, 5 path groups (largest difference 0.0000 ps), 9546 endpoint slacks (largest difference 0.0000 ps), 0 and 0 unconstrained endpoints
   VIEWS SDC PASS: within 0.01 ps

``make views-sdc-bad`` (1 min 34 s) gave the comparison two copies of the
top's wide-mode slow file. Without the setup output delay of ``pps_out`` it
found the endpoint missing (``1 endpoint slacks only under the project's
constraints, first setup pps_out core_clk``), although no group's worst slack
moved. With ``ring_clk`` at 19 ns it found the clock changed and 521 endpoints
moved by up to 1000 ps. A missing figure file is reported as not measured and
fails.

Not checked
-----------

The comparison uses the views' SPEF, not sign-off's own extraction, and no
sign-off has run on these files. Both sides of the comparison are read the
same way in openroad, so it shows that ``write_sdc`` carries every constraint
over and that the files stand alone, not that sign-off picks the same
reference registers from its parasitics. The slacks above are not sign-off
figures. Under the project's own constraints this reading leaves 4
unconstrained endpoints at the top in the functional modes (the first stages
of the reset synchronizers), 1,707 at the top in shift and 2,587 at the
engine in shift, mainly the ``SI`` and ``D`` pins of the loop processor's
and the engine taps' registers. They are the same under the hand-off files and
were not looked into here. The files name registers of the release 1.0 netlists and
must be written again for a changed database.
