# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe. The top `mica_bb`
holds the loop processor, the pass scheduler, the timescale and 17 SRAMs. The
correlator engine `corr_engine` is hardened once and placed eight times.

![Top level after routing](runs/img/mica_bb_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +54.0 ps top, +33.2 ps engine | sign-off, 012 |
| hold, every mode, FF | 0 ps | +16.9 ps top, +11.5 ps engine | sign-off, 012 |
| flat timing, every mode, SS and FF | 0 ps | setup +27.6 ps, hold +13.2 ps | `make flat-timing`, 012 |
| core_clk skew in an engine | 80 ps | 6.7 ps | `make targets`, 012 |
| core_clk skew across the block | 100 ps | 61.5 ps | `make targets`, 012 |
| insertion from either PLL pin | 700 ps | 501.4 ps (pll_hi), 502.8 ps (pll_lo) | `make targets`, 012 |
| PPS clock to pin across modes | 20 ps at each corner | 1.5 ps SS, 0.1 ps FF | `make targets`, 012 |
| SLVT share of cells | at most 35% | engine 4.8%, top 16.9%, block 9.4% | `make targets`, 012 |
| engine utilization | 58% | 60.3% placed, 62.3% routed | CI floorplan check at 50f8b4c, `make targets`, 012 |
| top utilization, flat | 52% | 54.1% placed, 55.3% routed | CI floorplan check at 50f8b4c, `make targets`, 012 |
| outline | 1.3:1, wider east-west | 328.536 x 252.720 um (1.30:1), 83,027.6 um2 | sign-off goals, 012 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 012 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 012 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off, 012 |
| static IR drop | 0.6% engine, 1.4% top | engine 0.14%, top 0.94% (VSS), 0.89% (VDD) | sign-off, 012 |
| DRC, LVS | clean | both levels pass; stock-block rule classes not judged | sign-off, 012 |
| coverage | 90% of lines and branches | top 98.4%, 97.7%; engine 97.3%, 96.8% | sign-off, 012 |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 15 of 20; engine 29 of 30, 15 of 20 | sign-off, 012 |
| channels per chunk | at least 128 | 128 | sign-off bench, 012 |
| time_out across a mode change | 3 ns (directed test) | 1.16 ns to narrow, 0.23 ns to wide | `make mode-change`, 007 |
| power on the workload | | 129.0 mW top (estimate), 0.94 mW engine | sign-off, 012 |

Every figure above comes from the release run of commit 50f8b4c (run 012,
`make signoff` from a fresh clone), except where the table names another run.
Figures that rest on the SRAMs' typical-only views or the engine's abstract are
estimates.

## Status

Both levels are signed off. One `make signoff`, run from a fresh clone of
commit 50f8b4c with an empty build folder (run 012), gave SIGNOFF PASS for
`corr_engine` (27 checks passed) and for `mica_bb` (29 checks passed), and the
project's own checks passed: the scan shift through all 40 chain lists, the
four-state runs of the routed netlists, the target checks and flat timing.
The directed mode-change test (`make mode-change`) passes on the RTL and on
the routed netlists of that run (run 007). `signoff/pending` is empty.

The RTL was frozen at a67509a. One change followed, for the failing
mode-change test: the timescale now counts the new clock source from its
first edge (run 007). Later commits change documents and records, and
tighten the case `mode_round_trip`, which now allows `time_out` 1.5 ns of lag
across a switch instead of 6.5 and 2.5 ns; the case passed at that bound over
twelve `pll_lo` phases and in CI's sign-off bench, coverage and mutant checks
at 7a294cb, but not inside a whole sign-off.

The hand-off constraints of 1.0 sourced a helper of the sign-off installation
and could not be read alone. `make views` now writes each mode's constraints
at each corner as self-contained files, with the port budgets' reference pins
resolved, and `make views-sdc` shows that every file times the release
databases as the project's constraints do (run 013). The layout and its
databases are unchanged, and no whole sign-off has run since.

## Release 1.0

Release 1.0 is commit 50f8b4c, the commit of run 012. It contains the
RTL of both levels, the reference model and test cases, the testbenches, the
constraints of the wide, narrow and shift modes, the layout flow that
rebuilds both levels to GDS, the sign-off configurations and limits, the
project's own checks, and the documents. `make views` builds the hand-off
views that the integration notes list: routed databases and DEF, GDS,
netlists, SPEF, LEF, Liberty at SS, TT and FF (the top's for each mode), and
each mode's constraints.

Verdicts of run 012: SIGNOFF PASS at `corr_engine` and at `mica_bb`, and all
four own checks passing. There is no open item. The known limits, each with
its figure, are in the integration notes (Known limits): SRAM timing and
power rest on typical-only views, the timescale's read of the mux enable is
safe by construction rather than by a synchronizer, scan has no capture
patterns, and the top's views have no reader here. The commits after 50f8b4c
add the record of run 012, the recorded figures, these documents and the
tighter `mode_round_trip` case.

## Documents

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/index.rst), with the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## Building

`make` rebuilds every level from the committed files to GDS and writes the
hand-off views into `build/`, which may be a link to a cache folder.
Synthesis and layout run at a fixed thread count (`LAYOUT_THREADS`, 4), which
every stage's stamp holds, so a rebuild repeats the layout exactly.
`make signoff` does the same, runs the sign-off command on both levels and
then the project's own checks (`make scan-shift`, `make four-state`,
`make targets`, `make flat-timing`, `make views-sdc`), and fails if any step
failed;
`SIGNOFF_RUN_FLAGS=--record` renews `runs/signoff.csv`. Each own check has a
`-bad` target that shows it failing on a bad input. `make test` runs the
model's tests, checks that the committed test cases equal what the generator
makes, and runs the testbench on every case. `make mode-change` runs the
directed mode-change test, and `make mode-change-bad` runs it with one
context store undone, which its context check must report.

`.ci/run` runs `make ci`: the sign-off command's lock, design, bench,
coverage and mutant checks of each level in a lane of its own (the top at 8
cores, the engine at 4), beside a lane that runs the model tests, the case
check, the engine's placement with its floorplan check, the equivalence proof
and early sign-off, and the top's placement, floorplan check and early
sign-off. From a clean clone of 7a294cb with an empty HOME it passed in
9.4 minutes (561 s) on 15 cores with no other job running, the top's function
checks being the longest lane (503 s); run 011 has the earlier figures.

The tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
