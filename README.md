# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe that software enables.
The top `mica_bb` holds the loop processor, the pass scheduler, the timescale
and 17 SRAMs. The correlator engine `corr_engine` is hardened once and placed
eight times. This checkout builds release 1.2, which has the function of
release 1.1 and clocks each SRAM only in the cycles in which it is accessed.

![Top level of release 1.2 after routing](runs/img/mica_bb_1_2_final.png)

![Correlator engine after routing, releases 1.0 to 1.2](runs/img/corr_engine_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +30.0 ps top, +33.2 ps engine | sign-off, 019 |
| hold, every mode, FF | 0 ps | +16.8 ps top, +11.5 ps engine | sign-off, 019 |
| flat timing, every mode, SS and FF | 0 ps | setup +26.3 ps, hold +7.4 ps | `make flat-timing`, 019 |
| core_clk skew in an engine | 80 ps | 6.7 ps | `make targets`, 019 |
| core_clk skew across the block | 100 ps | 99.2 ps | `make targets`, 019 |
| insertion from either PLL pin | 700 ps | 548.9 ps (pll_hi), 538.0 ps (pll_lo) | `make targets`, 019 |
| PPS clock to pin across modes | 20 ps at each corner | 10.9 ps SS, 4.9 ps FF | `make targets`, 019 |
| SLVT share of cells | at most 35% | engine 4.8%, top 15.6%, block 9.0% | `make targets`, 019 |
| engine utilization | 58% of the rows, from the cell area after the scan swap, sizes the floorplan; the placed and routed engine is held to 57% to 63% | 60.3% placed, 62.3% routed | floorplan check (`make engine-check`) on the second build of a9a7096 and `make targets`, 019 |
| top utilization, flat | 52% of the core, from the cell areas after the scan swap, sizes the outline; the placed and routed top is held to 50% to 57% | 54.2% placed, 55.8% routed | floorplan check (`make top-check`) on the second build of a9a7096 and `make targets`, 019 |
| outline | 1.3:1, wider east-west | 328.536 x 252.720 um (1.30:1), 83,027.6 um2 | sign-off goals, 019 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 019 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 019 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off, 019 |
| static IR drop | 0.6% engine, 1.4% top | engine 0.15% (VSS), 0.14% (VDD); top 0.91% (VDD), 0.81% (VSS), on sustained wide traffic | sign-off, 019 |
| DRC, LVS | clean | both levels pass; stock-block rule classes not judged | sign-off, 019 |
| coverage | 90% of lines and branches | top 98.9%, 98.2%; engine 98.1%, 97.4% | sign-off, 019 |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 16 of 20; engine 30 of 30, 16 of 20 | sign-off, 019 |
| channels per chunk | at least 128 | 128 | sign-off bench, 019 |
| time_out across a mode change | 3 ns (directed test) | 1.164 ns to narrow, 0.233 ns to wide, on the RTL and on the routed netlists | `make mode-change`, `make mode-change-netlist`, 019 |
| power, sustained wide traffic, TT | logic power at most 80% of release 1.1's: top at most 149.92 mW | 124.2 mW top, logic 78.2 mW (60.2% of 1.1: 175.9 mW, logic 129.9 mW); engine 6.32 mW | sign-off, 019; 1.1: 016 |
| power, sustained narrow traffic, TT | top at most 82.58 mW | 74.5 mW top, logic 28.5 mW (62.3% of 1.1: 91.7 mW, logic 45.7 mW); engine 2.15 mW | `make power`, 019; 1.1: 016 |
| power, idle (capture stopped), TT | reported | 71.1 mW top, logic 25.1 mW (1.1: 127.2 mW, logic 81.2 mW); engine 0.69 mW | `make power`, 019; 1.1: 016 |

Every figure above comes from the release run of release 1.2 (run 019,
`make signoff` from a fresh clone of commit a9a7096 with an empty build
folder), except the placed utilizations, which the floorplan checks gave on
a second build of the same commit whose layouts equal the run's by checksum. Power and drop figures rest on the SRAMs' typical-only views and the
engine's own figure, so they are estimates; logic power is the top's power
less the 46 mW of fixed SRAM power of the specification's limits.

## Status

Release 1.2 is signed off. One `make signoff`, run from a fresh clone of
commit a9a7096 with an empty build folder (run 019, 102 minutes), rebuilt
both levels from the RTL to GDS and gave SIGNOFF PASS for `corr_engine` and
for `mica_bb`. The project's own checks passed on them: the scan shift
through all 40 chain lists, the four-state runs of the routed netlists, the
target checks, flat timing and the check of the hand-off constraints. `make
power` measured sustained wide and narrow traffic and idle at both levels,
and both power goals passed: logic power is 60.2% of release 1.1's in wide
mode and 62.3% in narrow mode, against at most 80%. The directed mode-change
test passed on the RTL and on the routed netlists. `signoff/pending` is
empty. The commits after a9a7096 add the run's record and the documents,
and change no file that the build reads; `runs/signoff.csv` now holds the
run's figures, against which the sign-off command's `record` check compares
a later run.

The power came down at the cause that the baseline showed (run 016): the
SRAMs were clocked at every edge, and now each is clocked through a gate
enabled by its chip enable (run 018). The review of that change is in the
design review (rows 17 to 20).

Open, each with its figure in the integration notes (Known limits):

- The block's `core_clk` skew is 99.2 ps against 100 ps, 0.8 ps of margin;
  it was 61.7 ps in release 1.1. The late branch passes a second-level tree
  buffer that takes 27 ps more than that of a neighbouring branch, under a
  root buffer that 13 of the 17 SRAM gates' feeds load (run 019).
- A switch to wide mode in the cycle of a second's crossing, or the cycle
  before, stretches that PPS pulse to 12 or 14 core cycles against eight.
  It is not fixed, and no bench of the repository drives it.
- Release 1.2 changed only the SRAMs' clocking. The engines (40.7% of wide
  power) and the top's clock trees and registers, which draw most of the
  idle power after the SRAMs' fixed 46 mW (71.1 mW in all), are those of
  release 1.1.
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
| 1.2 | a9a7096 | `make signoff` at that commit, or at this checkout | 019 |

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
`ID` lines (run 019). The ECO stage (`flow/eco.mk`) stays for the next change
to a routed release: `make ECO=NAME` with `eco/NAME.patch`, `eco/NAME.mk`
and the ECO's own sign-off configuration.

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

`make test` runs the model's tests, checks that the committed test cases
equal what the generator makes, and runs the testbench on every case.
`make mode-change-bad` runs the mode-change test with one context store
undone, which its context check must report.

`.ci/run` runs `make ci` in three lanes: the sign-off command's lock, design,
bench, coverage and mutant checks of the top (8 cores) and of the engine (4
cores), and a lane that runs the model tests, the case check, the bench, the
engine's placement with its floorplan check, the equivalence proof and early
sign-off, and the top's placement, floorplan check and early sign-off.
From a clean clone of 2ec5966 with an empty HOME it passed in 11.4 minutes
(685 s) on 15 cores with nothing else running; the layout lane was the
longest (677 s, of which the top's early sign-off took 333 s), the top's
function checks took 488 s and the engine's 385 s.

The tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
