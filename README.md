# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe that software enables.
The top `mica_bb` holds the loop processor, the pass scheduler, the timescale
and 17 SRAMs. The correlator engine `corr_engine` is hardened once and placed
eight times. This checkout builds release 1.3 with `make ECO=pps_once`: an
ECO on release 1.2's routed top that gives `pps_out` exactly one pulse of
eight core cycles for each new second that `time_out` shows, also across a
switch of the core clock's source, reads 0x4d49434142420103 at `ID`, and
brings the block's `core_clk` skew from 99.2 ps to 72.0 ps. Without `ECO`,
`make` builds release 1.2, whose RTL, scripts and benches this checkout keeps.

![Top level of release 1.3 after routing](runs/img/mica_bb_1_3_final.png)

![Correlator engine after routing, releases 1.0 to 1.3](runs/img/corr_engine_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +30.0 ps top, +33.2 ps engine | sign-off, 023 |
| hold, every mode, FF | 0 ps | +16.8 ps top, +11.5 ps engine | sign-off, 023 |
| flat timing, every mode, SS and FF | 0 ps | setup +24.5 ps, hold +7.5 ps | `make flat-timing`, 023 |
| core_clk skew in an engine | 80 ps | 6.7 ps | `make targets`, 023 |
| core_clk skew across the block | 100 ps; the ECO's goal 80 ps | 72.0 ps at SS, 66.3 ps at FF (release 1.2: 99.2 ps) | `make targets`, 023 |
| insertion from either PLL pin | 700 ps | 549.0 ps (pll_hi), 538.1 ps (pll_lo) | `make targets`, 023 |
| PPS clock to pin across modes | 20 ps at each corner | 10.9 ps SS, 4.9 ps FF | `make targets`, 023 |
| SLVT share of cells | at most 35% | engine 4.8%, top 15.8%, block 9.2% | `make targets`, 023 |
| engine utilization | 58% of the rows, from the cell area after the scan swap, sizes the floorplan; the placed and routed engine is held to 57% to 63% | 60.3% placed, 62.3% routed | floorplan check (`make engine-check`), 019, and `make targets`, 023 |
| top utilization, flat | 52% of the core, from the cell areas after the scan swap, sizes the outline; the placed and routed top is held to 50% to 57% | 54.2% placed (release 1.2), 55.9% routed | floorplan check (`make top-check`), 019, and `make targets`, 023 |
| outline | 1.3:1, wider east-west | 328.536 x 252.720 um (1.30:1), 83,027.6 um2 | sign-off goals, 023 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 023 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 023 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off, 023 |
| static IR drop | 0.6% engine, 1.4% top | engine 0.15% (VSS), 0.14% (VDD); top 0.91% (VDD), 0.81% (VSS), on sustained wide traffic | sign-off, 023 |
| DRC, LVS | clean | both levels pass; stock-block rule classes not judged | sign-off, 023 |
| ECO size | the ECO's goals: at most 1,066 cells added, 314 removed, 2,510 nets rerouted, none moved or resized | 570 added, 47 removed, 1,223 nets rerouted, 0 moved, 0 resized | sign-off `frozen`, 023 |
| coverage | 90% of lines and branches | top 98.9%, 98.2%; engine 98.1%, 97.4% | sign-off, 023 |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 16 of 20; engine 30 of 30, 16 of 20 | sign-off, 023 |
| channels per chunk | at least 128 | 128 | sign-off bench, 023 |
| PPS across a mode switch | one pulse of 8 core cycles with the new second on time_out | all 1,160 switches of the unit bench's sweep and the case pps_switch; release 1.2 fails both | `make ECO=pps_once eco-unit eco-bench eco-reproduce`, 023 |
| time_out across a mode change | 3 ns (directed test) | 1.164 ns to narrow, 0.233 ns to wide, on the ECO's RTL and on the routed netlists (engine `fcfbb00c`, top `35cc33ec`) | `make ECO=pps_once eco-mode-change eco-mode-change-netlist`, 023 |
| power, sustained wide traffic, TT | top at most 149.92 mW (release 1.2's goal) | 124.2 mW top, logic 78.2 mW (release 1.2: 124.2 mW, logic 78.2 mW; 1.1: 175.9, 129.9 mW); engine 6.32 mW | sign-off, 023; 1.2: 019 |
| power, sustained narrow traffic, TT | top at most 82.58 mW | 74.5 mW top, logic 28.5 mW (release 1.2: 74.5 mW, 28.5 mW); engine 2.15 mW | `make power`, 023; 1.2: 019 |
| power, idle (capture stopped), TT | reported | 71.1 mW top, logic 25.1 mW (release 1.2: 71.1 mW, 25.1 mW); engine 0.69 mW | `make power`, 023; 1.2: 019 |

Every figure above comes from the release run of release 1.3 (run 023,
`make signoff ECO=pps_once` from a fresh clone of commit ad62279 with an
empty build folder), except the placed utilizations, which the floorplan
checks gave on release 1.2 (run 019), whose placement the ECO keeps. Power
and drop figures rest on the SRAMs' typical-only views and the engine's own
figure, so they are estimates; logic power is the top's power less the 46 mW
of fixed SRAM power of the specification's limits.

## Status

Release 1.3 is signed off. One `make signoff ECO=pps_once`, run from a fresh
clone of commit ad62279 with an empty build folder (run 023, 109 minutes),
rebuilt the engine and release 1.2's top from the RTL, checked the top
against release 1.2's checksums, made the ECO on it and gave SIGNOFF PASS for
`corr_engine` and for the ECO's top `mica_bb_eco`. The project's own checks
passed on them: the scan shift through every chain list, the four-state runs
of the routed netlists, the target checks with the ECO's skew goal of 80 ps,
flat timing and the check of the hand-off constraints. `make power` measured
sustained wide and narrow traffic and idle at both levels. The ECO's tests
passed in its tree, and its unit bench and the case `pps_switch` failed on
release 1.2's RTL, as they must. The directed mode-change test passed on the
ECO's RTL and routed netlists. `signoff/pending` is empty. The commits
after ad62279 add the run records and documents and change no RTL,
constraint, script or setting; `runs/signoff.csv` now holds the run's
figures.

The PPS fault was reproduced on release 1.2 before the fix (run 020), and the
ECO's steps, among them six clock steps for the block skew, are in run 021. A
first release run at commit 56ea5a2 (run 022) signed both levels off but
failed flat timing by 0.24 ps on the new PPS path; commit ad62279 fixed the
cause and run 023 is the release.

Open, each with its figure in the integration notes (Known limits):

- The tree script of this checkout builds release 1.2's tree; the loop
  processor's delay buffer exists only in the ECO's layout.
- The sign-off command's mutant draw put one mutant in the new PPS logic,
  which `pps_switch` caught; the timescale's unit bench sweep is that
  logic's main test. `glitch_free_mux_tb` fails as a listed miss, and the
  unit benches are not run on release 1.2's checkout.
- The engines (about 40% of wide power) and the top's clock trees, but for
  the loop processor's delay buffer, are those of release 1.2.
- The top's hand-off constraints repeat from build to build except for the
  order of the SRAMs' derate lines in some files.
- Scan has no capture patterns; the top's Liberty and LEF views have no
  reader here; SRAM timing and all power and drop figures rest on the SRAMs'
  typical-only views and are estimates.

## Releases

| Release | Commit | Rebuilt and signed by | Run |
|---|---|---|---|
| 1.0 | 50f8b4c | `make signoff` at that commit | 012 |
| 1.1 | b583ac4 | `make signoff` at that commit | 015, rebuilt by 017 |
| 1.2 | a9a7096 | `make signoff` at that commit; this checkout rebuilds its layout identically as the ECO's start | 019, 023 |
| 1.3 | ad62279 | `make signoff ECO=pps_once` at that commit or at this checkout | 023 (first run 022 at 56ea5a2) |

Release 1.0 is the RTL of both levels, the reference model and test cases,
the testbenches, the constraints of the wide, narrow and shift modes, the
layout flow to GDS, the sign-off configurations and limits, the project's own
checks and the documents. Its databases rebuild exactly (runs 015 and
017). Its testbench is release 1.0's, so the sign-off command's `lock` check
fails there as it did at b583ac4 (run 017), since the specification's locked
testbench is release 1.1's.

Release 1.1 adds the PPS enable (`CONTROL` bit 5), made as an ECO on release
1.0's routed top. Commit a6c3f28 was signed by run 015. Commit b583ac4, its
last, rebuilds it exactly with `make signoff`: every step passes, `views-sdc`
in a clean build too, except the sign-off command's `lock`, since the
testbench was locked after that commit, and at the top `levels`, which needs
a passing engine report (run 017).

Release 1.2 folds the ECO's patch into the RTL, the testbenches and the cases,
reads 0x4d49434142420102 at `ID`, and gates each SRAM's clock with its chip
enable. The top was laid out afresh; the engine is that of 1.0 and 1.1,
rebuilt identically. Its test cases differ from release 1.1's only in the
`ID` lines (run 019).

Release 1.3 is an ECO on release 1.2's routed top (`eco/pps_once.patch`,
`eco/pps_once.mk`, `signoff/mica_bb_eco.toml`): `pps_out` follows the new
seconds of `time_out` across a mode switch, `ID` reads 0x4d49434142420103,
and the loop processor's gated clock tree takes a delay buffer that brings
the block skew under the ECO's goal of 80 ps. No cell of release 1.2 moved or
changed size, and the engine is release 1.2's. The patch holds the RTL, the
timescale's unit bench with its sweep, `make unit`, the case `pps_switch` and
the model and generator of release 1.3; `rtl/`, `tb/` and `tests/cases/` of
this checkout stay release 1.2's.

The known limits, each with its figure, are in the integration notes (Known
limits).

## Documents

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/index.rst), with the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## Building

`make` rebuilds both levels from the committed files to GDS and writes the
hand-off views into `build/`, which may be a link to a cache folder.
Synthesis and layout run at a fixed thread count (`LAYOUT_THREADS`, 4), and
each stage is redone only when the contents of its inputs or settings change,
so a rebuild repeats the layout exactly, in any folder. `make signoff` does
the same, runs the sign-off command on the engine and on the top, then the
project's own checks (`make scan-shift`, `make four-state`, `make targets`,
`make flat-timing`, `make views-sdc`), the power of each traffic (`make
power`) and the directed mode-change test on the RTL and on the routed
netlists (`make mode-change`, `make mode-change-netlist`), and fails if any
step failed; `SIGNOFF_RUN_FLAGS=--record` renews `runs/signoff.csv`. Each own
check has a `-bad` target that shows it failing on a bad input.

`make ECO=pps_once` builds release 1.3: the ECO's tree (`build/mica_bb_eco/tree`,
a copy of the committed files with `eco/pps_once.patch` applied), its
synthesis and the ECO on release 1.2's routed top, in `build/mica_bb_eco/`.
With `ECO=pps_once`, `make signoff`, `make views`, `make power` and the own
checks judge the ECO's top, and `make signoff` also runs `eco-start` (release
1.2's layout by checksum), the sign-off command on the ECO's top, the tests
and unit testbenches of the tree (`eco-bench`, `eco-unit`), the reproduction
of the PPS fault on release 1.2's RTL (`eco-reproduce`) and the mode-change
test on the ECO's RTL and routed netlists. The integration notes (Making an
ECO) describe the stage.

`make test` runs the model's tests, checks that the committed test cases
equal what the generator makes, and runs the testbench on every case.
`make mode-change-bad` runs the mode-change test with one context store
undone, which its context check must report.

`.ci/run` runs `make ci` in four lanes: the sign-off command's lock, design,
bench, coverage and mutant checks of release 1.2's top (8 cores) and of the
engine (4 cores), a lane that runs the model tests, the case check, the
bench, the engine's placement with its floorplan check, the equivalence proof
and early sign-off, and the top's placement, floorplan check and early
sign-off, and a lane with release 1.3's tests in the ECO's tree and the
reproduction of the PPS fault. From a clean clone of a37966b with an empty
HOME it passed in 13.0 minutes (782 s) on 15 cores with nothing else
running; the layout lane was the longest (775 s, of which the top's early
sign-off took 447 s), the top's function checks took 549 s, the engine's
395 s and the ECO's lane 92 s. A run from ad62279, beside the release run,
took 755 s.

The tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
