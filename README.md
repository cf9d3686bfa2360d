# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe that software enables.
The top `mica_bb` holds the loop processor, the pass scheduler, the timescale
and 17 SRAMs. The correlator engine `corr_engine` is hardened once and placed
eight times. This checkout builds release 1.4, which reads
0x4d49434142420104 at `ID`: release 1.3's ports and register map, with the
changes of function that Mica-BB interface, Changes between releases, lists,
the top's registers clock-gated by function, and both levels laid out afresh
from the RTL.

![Top level of release 1.4 with its mends, after routing](runs/img/mica_bb_031_final.png)

![Correlator engine of release 1.4 with its mends, after routing](runs/img/corr_engine_031_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +34.3 ps top, +40.7 ps engine | sign-off, 032 |
| hold, every mode, FF | 0 ps | +16.1 ps top, +12.6 ps engine | sign-off, 032 |
| flat timing, every mode, SS and FF | 0 ps | setup +28.1 ps, hold +3.0 ps | `make flat-timing`, 032 |
| core_clk skew in an engine | 80 ps | 5.7 ps | `make targets`, 032 |
| core_clk skew across the block | 100 ps; the project's goal 80 ps | 83.8 ps at SS (goal missed), 63.9 ps at FF | `make targets`, 032; pending |
| insertion from either PLL pin | 700 ps | 602.6 ps (pll_hi), 608.7 ps (pll_lo) | `make targets`, 032 |
| PPS clock to pin across modes | 20 ps at each corner | 6.1 ps SS, 1.9 ps FF | `make targets`, 032 |
| SLVT share of cells | at most 35% | engine 6.5%, top 16.1%, block 10.3% | `make targets`, 032 |
| engine utilization | 58% of the rows, from the cell area after the scan swap, sized the outline frozen at RTL freeze; the placed and routed engine is held to 57% to 63% | 58.2% at the floorplan, 62.7% routed | `make targets`, 032 |
| top utilization, flat | 52% of the core, from the cell areas after the scan swap, sizes the outline; the placed and routed top is held to 50% to 57% | 56.5% routed | `make targets`, 032 |
| outline | 1.3:1, wider east-west; engine 3,653 um2 | top 328.536 x 252.720 um (1.30:1), 83,027.6 um2; engine 73.926 x 49.410 um, 3,652.7 um2 | sign-off goals, 032 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 032 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 032 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off, 032 |
| static IR drop | 0.6% engine, 1.4% top | engine 0.14% (VDD), 0.14% (VSS); top 0.84% (VDD), 0.93% (VSS), on sustained wide traffic | sign-off, 032 |
| DRC, LVS | clean | both levels pass; stock-block rule classes not judged | sign-off, 032 |
| coverage | 90% of lines and branches; release 1.3's figures as the project's bar | top 98.6%, 97.7% (1.3: 98.9%, 98.2%); engine 98.2%, 97.6% (1.4's first: 98.1%, 97.4%) | sign-off, 032; pending |
| mutants caught | 85% of all, 70% of control; release 1.3's figures as the project's bar | top 26 of 30 (86.7%), 15 of 20 (1.3: 27, 16); engine 30 of 30, 15 of 20 (1.3: 30, 16) | sign-off, 032; pending |
| channels per chunk | at least 128 | 128 | sign-off bench, 032 |
| PPS across a mode switch | one pulse of 8 core cycles with the new second on time_out | every run of the timescale's unit benches and the case pps_switch | sign-off bench, 032; `make unit` |
| time_out across a mode change | 3 ns (directed test) | 1.164 ns to narrow, 0.233 ns to wide, on the RTL and on the routed netlists; 128 of 128 channels locked after each change | `make mode-change mode-change-netlist`, 032 |
| power, sustained wide traffic, TT | top at most 121.88 mW (97% of release 1.3's logic power) | 113.33 mW top, logic 67.33 mW (release 1.3: 124.23, 78.23 mW); engine 6.39 mW | `make power`, 032 |
| power, sustained narrow traffic, TT | top at most 73.65 mW (97%) | 70.88 mW top, logic 24.88 mW (release 1.3: 74.51, 28.51 mW); engine 2.18 mW | `make power`, 032 |
| power, idle (capture stopped), TT | top at most 61.05 mW (60%) | 60.24 mW top, logic 14.24 mW (release 1.3: 71.09, 25.09 mW); engine 0.73 mW | `make power`, 032 |

Every figure above comes from the release run of release 1.4 with its mends
(run 032: `make views`, then the steps of `make signoff`, from a fresh clone
of commit 792cfef with an empty build folder, brought to c2c47db, which
changes only the verification plan, before the sign-off steps). The layout
and every figure but the top's control mutants equal run 031's. Power and
drop figures rest on the SRAMs' typical-only views and the engine's own
figure, so they are estimates; logic power is the top's power less the 46 mW
of fixed SRAM power of the specification's limits.

## Status

Both levels are signed off. The steps of `make signoff`, run from a fresh
clone with an empty build folder (run 032: 19 minutes of `make views`, then
the other steps in two lanes in 27 minutes and the two sign-offs alone in
56), rebuilt both levels from the RTL, with pictures equal to run 031's
pixel for pixel, and gave SIGNOFF PASS for `corr_engine` (27 passed) and for
`mica_bb` (29 passed). The top's mutant draws catch 26 of 30 and 15 of 20.
The case `workload` checks that the clock filter's steps reach the
timescale: its measurement steps `TIME_NOW` across a second, which a read of
its seconds field must show. `make targets` failed only on the project's
block-skew goal (83.8 ps at SS against 80 ps; the limit of 100 ps is met).
Every other step passed: the scan shift through every chain, the four-state
runs of the routed netlists, flat timing, the check of the hand-off
constraints, the read-back of the hand-off LEF and Liberty, the three power
goals and the directed mode-change test on the RTL and on the routed
netlists. `make unit`, which CI runs and `make signoff` does not, passes
every unit testbench. The commits after c2c47db add the run record and
documents; they change no RTL, case, constraint, layout stage or layout
setting.

The seven defects found after release 1.4's first sign-off (run 027, commit
3248680) are mended. The five of run 029: a write done again after a short
core reset (ring handshake), both sources enabled by a core reset during a
switch to `pll_lo` (glitch-free mux), the sample count across a mode change
with capture stopped and across a converter reset while a change waits for
the new rate, and the engine's setup uncertainty. The two of run 030: the
count after a converter reset that ends before the chip switches `adc_clk`
during a change (capture held until the new rate is measured, the rate
monitor seeing the converter's edges during its reset, and the gap counted
from the count-0 sample), and the handshake's held answer rewritten while
the ring side takes it after a short core reset (the answer out before the
reset is given again unchanged). Each mend of the RTL has a unit testbench
that fails on the RTL before it (runs 028 and 030).

Open, each in `signoff/pending` or the integration notes (Known limits):

- The block's `core_clk` skew is 83.8 ps at SS against the project's goal of
  80 ps: twelve free registers hang below one badly placed buffer of the
  tree builder. A route-stage move of late leaves was tried and made it
  worse (87.2 ps), and was not kept.
- Coverage and the control draws meet the specification's limits but miss
  the project's bars of release 1.3's figures (top 98.6% of lines and 97.7%
  of branches against 98.9% and 98.2%; control 15 of 20 at the top and in
  the engine against 16). The top's control figure counts mutant 96 as
  proved equivalent only when the command's proof of it ends within its
  time, which it did in runs 030 and 032 and not in run 031.
- Flat hold is +3.0 ps (shift, FF, inside an engine copy).
- After a converter reset during a change, the two periods from the count-0
  sample are taken from the period that follows, so the chip must keep
  `adc_clk` at one rate, without a pause, from the release to the fourth
  edge after it (Mica-BB interface, Resets).
- A stuck clock-gate enable cannot be seen by scan: every gate's test enable
  is `test_mode`, and scan has no capture patterns.
- A pulse that spans a source switch, the restarted pulse of a step back near
  a crossing and a step or set during a switch are run by the unit benches
  only, since the locked testbench cannot judge them.
- The top's hand-off constraints repeat from build to build except for the
  order of the SRAMs' derate lines in some files. SRAM timing and all power
  and drop figures rest on the SRAMs' typical-only views and are estimates.

The development builds of release 1.4's first mends are in run 028 and their
release in run 029; the mends of run 030 and their release are in run 030;
the release with the short core reset in `ring_registers` is run 031, and
the release with `workload`'s check of the clock filter's steps is run 032.
Release 1.4's first sign-off is run 027.

## Releases

| Release | Commit | Rebuilt and signed by | Run |
|---|---|---|---|
| 1.0 | 50f8b4c | `make signoff` at that commit | 012 |
| 1.1 | b583ac4 | `make signoff` at that commit | 015, rebuilt by 017 |
| 1.2 | a9a7096 | `make signoff` at that commit | 019, 023 |
| 1.3 | ad62279 | `make signoff ECO=pps_once` at that commit | 023 (first run 022 at 56ea5a2) |
| 1.4 | 3248680 | `make signoff` at that commit | 027 |
| 1.4 with its first mends | 65c65f1 | the steps of `make signoff` at that commit | 029 |
| 1.4 with its mends | 36ce9b8 | the steps of `make signoff` at that commit (the top's mutant draw fails) | 030 |
| 1.4 with its mends and the short core reset in `ring_registers` | b263a9c | the steps of `make signoff` at that commit | 031 |
| 1.4 with its mends and `workload`'s check of the clock filter's steps | c2c47db | the steps of `make signoff` at that commit or at this checkout | 032 |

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
`eco/pps_once.mk` and `signoff/mica_bb_eco.toml` at ad62279): `pps_out`
follows the new seconds of `time_out` across a mode switch, `ID` reads
0x4d49434142420103, and the loop processor's gated clock tree takes a delay
buffer that brings the block skew under the ECO's goal of 80 ps. No cell of
release 1.2 moved or changed size.

Release 1.4 folds release 1.3's patch into the RTL, benches, cases, model and
generator (its cases differ from 1.3's only in the `ID` lines, the new
switches of `pps_switch` and the `EPOCH_TIME` check of the two code-wrap
cases), mends the timescale for a `TIME_SET` during a
source switch, gates the top's registers by function with 38 new clock gates,
and builds the block-skew fix in the tree script at its cause. The top was
laid out afresh; the engine is release 1.3's, rebuilt identically, which a
checksum check at commit 3248680 confirmed.

Release 1.4 with its mends keeps `ID` and the register map. It mends the
ring handshake for a short core reset, the glitch-free mux for a core reset
during a switch, the sample count across a mode change with capture stopped
and across a converter reset during a change, and the engine's setup
uncertainty (commit 65c65f1, run 029); then the count after a converter
reset released before the chip switches `adc_clk` and the handshake's held
answer after a short core reset (commit 36ce9b8, run 030). Both levels were
laid out afresh each time, the engine in its frozen outline.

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
project's own checks (`make scan-shift`, `make
four-state`, `make targets`, `make flat-timing`, `make views-sdc`, `make
views-read`), the power of each traffic with its goal (`make power`) and the
directed mode-change test on the RTL and on the routed netlists (`make
mode-change`, `make mode-change-netlist`), and fails if any step failed;
`SIGNOFF_RUN_FLAGS=--record` renews `runs/signoff.csv`. Each own check has a
`-bad` target that shows it failing on a bad input. The release run of this
checkout ran the same steps in three lanes with `checks/ci_lanes.sh` (run
030).

`make ECO=NAME` makes an ECO on this checkout's routed top from
`eco/NAME.patch` and `eco/NAME.mk`; no ECO is open on this checkout, and
release 1.3's, `pps_once`, builds at commit ad62279. The integration notes
(Making an ECO) describe the stage. `make unit` runs the unit testbenches,
`make top-clock-images` draws the top's clock gates with their feeds and its
clock tree.

`make test` runs the model's tests, checks that the committed test cases
equal what the generator makes, and runs the testbench on every case.
`make mode-change-bad` runs the mode-change test with one context store
undone, which its context check must report.

`.ci/run` runs `make ci` in five lanes: the sign-off command's lock,
design, bench, coverage and mutant checks of the top (8 cores) and of the
engine (4 cores); the engine's placement with its floorplan check, then the
top's placement, floorplan check and early sign-off; the engine's equivalence
proof and early sign-off, which wait until the engine is placed; and the unit
testbenches, the model tests, the case check and the bench. From a clean
clone of 65c65f1 with an empty HOME it passed in 780 s (13 minutes) on 15
cores, beside the release run's sign-off of the top. The top's function
checks were the longest lane (780 s), then the engine's (664 s), the
placements with the top's early sign-off (496 s, of which the early sign-off
took 306 s), the engine's proof and early sign-off (296 s) and the lane of
the unit testbenches, model tests, cases and bench (172 s). The top's early
sign-off takes its nine timing runs and its three audits of each mode's
constraints side by side (`TOP_EARLY_JOBS=9`), since with three jobs the
audits waited for one another and CI took over its 20 minutes.

The tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
