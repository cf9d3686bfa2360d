# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe, which software enables
in release 1.1. The top `mica_bb` holds the loop processor, the pass
scheduler, the timescale and 17 SRAMs. The correlator engine `corr_engine` is
hardened once and placed eight times. Release 1.1 is an ECO on the routed top
of release 1.0.

![Top level of release 1.1 after routing](runs/img/mica_bb_eco_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +40.7 ps top, +33.2 ps engine | sign-off, 015 |
| hold, every mode, FF | 0 ps | +16.9 ps top, +11.5 ps engine | sign-off, 015 |
| flat timing, every mode, SS and FF | 0 ps | setup +27.6 ps, hold +13.2 ps | `make flat-timing`, 015 |
| core_clk skew in an engine | 80 ps | 6.7 ps | `make targets`, 015 |
| core_clk skew across the block | 100 ps | 61.7 ps | `make targets`, 015 |
| insertion from either PLL pin | 700 ps | 501.9 ps (pll_hi), 503.4 ps (pll_lo) | `make targets`, 015 |
| PPS clock to pin across modes | 20 ps at each corner | 1.4 ps SS, 0.1 ps FF | `make targets`, 015 |
| SLVT share of cells | at most 35% | engine 4.8%, top 17.0%, block 9.5% | `make targets`, 015 |
| engine utilization | 58% | 60.3% placed, 62.3% routed | CI floorplan check at 50f8b4c, `make targets`, 015 |
| top utilization, flat | 52% | 54.1% placed, 55.4% routed | CI floorplan check at 50f8b4c, `make targets`, 015 |
| outline | 1.3:1, wider east-west | 328.536 x 252.720 um (1.30:1), 83,027.6 um2 | sign-off goals, 015 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 015 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 015 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off, 015 |
| static IR drop | 0.6% engine, 1.4% top | engine 0.14%, top 0.94% (VSS), 0.89% (VDD) | sign-off, 015 |
| DRC, LVS | clean | both levels pass; stock-block rule classes not judged | sign-off, 015 |
| coverage | 90% of lines and branches | top 98.9%, 98.2%; engine 98.1%, 97.4% | sign-off, 015 |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 15 of 20 (16 of 20 at a0b6c90); engine 30 of 30, 16 of 20 | sign-off, 015 |
| channels per chunk | at least 128 | 128 | sign-off bench, 015 |
| time_out across a mode change | 3 ns (directed test) | 1.16 ns to narrow, 0.23 ns to wide | `make eco-mode-change`, `make eco-mode-change-netlist`, 014 |
| ECO: cells added, removed, moved | goals from the patch: 909, 722, 0 | 848, 225, 0 | sign-off `frozen`, 015 |
| power on the workload | | 129.1 mW top (estimate), 0.94 mW engine | sign-off, 015 |

Every figure above comes from the release run of release 1.1 (run 015,
`make signoff` from a fresh clone of commit a6c3f28), except where the table
names another run. Figures that rest on the SRAMs' typical-only views or the
engine's abstract are estimates.

## Status

Release 1.1 is signed off. One `make signoff`, run from a fresh clone of
commit a6c3f28 with an empty build folder (run 015), rebuilt both levels of
release 1.0 and the ECO, and gave SIGNOFF PASS for `corr_engine` and for the
ECO's top `mica_bb_eco`, and the project's own checks passed on the ECO's
top: the scan shift through all 40 chain lists, the four-state runs of the
routed netlists, the target checks, flat timing and the check of the hand-off
constraints. The directed mode-change test passes on the 1.1 RTL and on the
ECO's routed netlists (run 014). `signoff/pending` is empty.

Run 015 signed the engine (`build/corr_engine`) and the ECO's top
(`build/mica_bb_eco`). Release 1.0's top (`build/mica_bb`) was signed by run
012; `make signoff-top` runs the sign-off command on it again, and the own
checks judge it with `SIGNED_TOP_DIR=build/mica_bb`. Run 015 rebuilt release
1.0's netlists and DEFs of both levels identical, by checksum, to those of run
012.

In the release run the step `views-sdc` could not run its sessions of the
top: their make rule did not wait for the views whose sessions extract the
SPEF they read, and the clean build had no views yet. After the rule was
fixed (2cc3bc5), `make views-sdc` ran again in the same build, on the same
databases and views, and passed (run 015). The other commits after a6c3f28
add a workload test that catches mutant 111 of the 1.1 draw (the sum
memories' reserved window), with which the function checks of both tops
passed at e8e198b (1.1: 27 of 30, 16 of 20), the verification plan's note on
the cycle in which the PPS enable is taken, the records and these documents.
At a0b6c90, with that workload, the sign-off command ran once more on the
ECO's top in the release build (`make signoff-eco`) and gave SIGNOFF PASS
with 31 checks passed, `record` among them: the same slacks, drop and power
(129.1 mW), and 27 of 30 and 16 of 20 mutants caught (run 015). The engine
was not signed again on that workload.

## Releases

Release 1.0 is commit 50f8b4c, signed off by run 012. It contains the RTL of
both levels, the reference model and test cases, the testbenches, the
constraints of the wide, narrow and shift modes, the layout flow that
rebuilds both levels to GDS, the sign-off configurations and limits, the
project's own checks and the documents. `make` still rebuilds its databases
exactly.

Release 1.1 is commit a6c3f28, signed off by run 015. It adds the PPS enable
(`CONTROL` bit 5) and reads a new `ID`, as an ECO on release 1.0's routed top:
`eco/pps_enable.patch` holds the RTL, testbench, case and four-state bench
changes, which `make` applies to a copy of the tree, and the ECO stage
(`flow/eco_cones.tcl`, `flow/eco_top.tcl`) copies the changed registers'
cones into the release database with every release cell held in place. It has
its own sign-off configuration (`signoff/mica_bb_eco.toml`) with the locked
top limits, a `[frozen]` table on release 1.0's layout and goals on the
change. It also brings self-contained hand-off constraints for each mode and
corner (run 013), stage stamps that hold contents only, and tests that write
every engine register and plant a lost context write. `make views` writes the
hand-off views of the engine and of the 1.1 top; the integration notes list
them, with the new register bit and the chain change.

The known limits, each with its figure, are in the integration notes (Known
limits): SRAM timing and power rest on typical-only views, the timescale's
read of the mux enable is safe by construction rather than by a synchronizer,
scan has no capture patterns, and the top's Liberty and LEF have no reader
here.

## Documents

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/index.rst), with the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## Building

`make` rebuilds every level from the committed files to GDS, the ECO
included, and writes the hand-off views into `build/`, which may be a link to
a cache folder. Synthesis and layout run at a fixed thread count
(`LAYOUT_THREADS`, 4), and each stage is redone only when the contents of its
inputs or settings change, so a rebuild repeats the layout exactly, in any
folder. `make signoff` does the same, runs the sign-off command on the engine
and on the ECO's top, and then the project's own checks on them (`make
scan-shift`, `make four-state`, `make targets`, `make flat-timing`, `make
views-sdc`), and fails if any step failed; `SIGNOFF_RUN_FLAGS=--record` renews
`runs/signoff.csv`. Each own check has a `-bad` target that shows it failing
on a bad input. `make signoff-top` signs release 1.0's top.

`make test` runs the model's tests, checks that the committed test cases
equal what the generator makes, and runs the testbench on every case, all for
release 1.0. `make eco-bench` does the same for release 1.1 in the ECO's tree.
`make mode-change` runs the directed mode-change test, `make mode-change-bad`
runs it with one context store undone, which its context check must report,
and `make eco-mode-change` and `make eco-mode-change-netlist` run it on the
1.1 RTL and on the ECO's routed netlists.

`.ci/run` runs `make ci` in three lanes: the sign-off command's lock, design,
bench, coverage and mutant checks of release 1.0's top and then of release
1.1's top (8 cores), the same checks of the engine (4 cores), and a lane
that runs the model tests, the case check, the 1.1 tree's bench, the engine's
placement with its floorplan check, the equivalence proof and early sign-off,
and the top's placement, floorplan check and early sign-off. From a clean
clone of e54a2cb with an empty HOME it passed in 18.4 minutes (1,103 s) on
15 cores, which a rerun of `make views-sdc` shared for its first minutes; the
lane of the two tops was the longest (1,095 s).

The tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
