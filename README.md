# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe that software enables.
The top `mica_bb` holds the loop processor, the pass scheduler, the timescale
and 17 SRAMs. The correlator engine `corr_engine` is hardened once and placed
eight times. This checkout builds release 1.4, which reads
0x4d49434142420104 at `ID`: release 1.3's function, with `pps_out` giving one
pulse of eight core cycles for each new second that `time_out` shows across a
switch of the core clock's source, laid out afresh from the RTL, with the
top's registers clock-gated by function.

![Top level of release 1.4 after routing](runs/img/mica_bb_1_4_final.png)

![Correlator engine after routing, releases 1.0 to 1.4](runs/img/corr_engine_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +4.1 ps top, +33.2 ps engine | sign-off, 027 |
| hold, every mode, FF | 0 ps | +15.0 ps top, +11.5 ps engine | sign-off, 027 |
| flat timing, every mode, SS and FF | 0 ps | setup +0.16 ps, hold +1.4 ps | `make flat-timing`, 027 |
| core_clk skew in an engine | 80 ps | 6.7 ps | `make targets`, 027 |
| core_clk skew across the block | 100 ps; the project's goal 80 ps | 52.7 ps at SS, 36.7 ps at FF (release 1.3: 72.0 ps, 1.2: 99.2 ps) | `make targets`, 027 |
| insertion from either PLL pin | 700 ps | 584.1 ps (pll_hi), 589.8 ps (pll_lo) | `make targets`, 027 |
| PPS clock to pin across modes | 20 ps at each corner | 5.7 ps SS, 1.8 ps FF | `make targets`, 027 |
| SLVT share of cells | at most 35% | engine 4.8%, top 16.7%, block 9.6% | `make targets`, 027 |
| engine utilization | 58% of the rows, from the cell area after the scan swap, sizes the floorplan; the placed and routed engine is held to 57% to 63% | 62.3% routed | `make targets`, 027 |
| top utilization, flat | 52% of the core, from the cell areas after the scan swap, sizes the outline; the placed and routed top is held to 50% to 57% | 56.1% routed | `make targets`, 027 |
| outline | 1.3:1, wider east-west | 328.536 x 252.720 um (1.30:1), 83,027.6 um2 | sign-off goals, 027 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 027 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 027 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off, 027 |
| static IR drop | 0.6% engine, 1.4% top | engine 0.15% (VSS), 0.14% (VDD); top 1.02% (VDD), 0.85% (VSS), on sustained wide traffic | sign-off, 027 |
| DRC, LVS | clean | both levels pass; stock-block rule classes not judged | sign-off, 027 |
| coverage | 90% of lines and branches; release 1.3's figures as the project's bar | top 98.8%, 97.9% (1.3: 98.9%, 98.2%); engine 98.1%, 97.4% | sign-off, 027; pending |
| mutants caught | 26 of 30, 14 of 20; release 1.3's figures as the project's bar | top 27 of 30, 15 of 20 (1.3: 27, 16; 16 of 20 in the mutant check alone at the same commit, see Status); engine 30 of 30, 15 of 20 (1.3: 30, 16) | sign-off, 027; pending |
| channels per chunk | at least 128 | 128 | sign-off bench, 027 |
| PPS across a mode switch | one pulse of 8 core cycles with the new second on time_out | every run of the timescale's unit benches and the case pps_switch | sign-off bench, 027; `make unit` in CI (589a6be) |
| time_out across a mode change | 3 ns (directed test) | 1.164 ns to narrow, 0.233 ns to wide, on the RTL and on the routed netlists; 128 of 128 channels locked after each change | `make mode-change mode-change-netlist`, 027 |
| power, sustained wide traffic, TT | top at most 121.88 mW (97% of release 1.3's logic power) | 111.78 mW top, logic 65.78 mW (release 1.3: 124.23, 78.23 mW); engine 6.30 mW | sign-off, 027 |
| power, sustained narrow traffic, TT | top at most 73.65 mW (97%) | 70.28 mW top, logic 24.28 mW (release 1.3: 74.51, 28.51 mW); engine 2.15 mW | `make power`, 027 |
| power, idle (capture stopped), TT | top at most 61.05 mW (60%) | 59.14 mW top, logic 13.14 mW (release 1.3: 71.09, 25.09 mW); engine 0.68 mW | `make power`, 027 |

Every figure above comes from the release run of release 1.4 (run 027,
`make signoff` from a fresh clone of commit 3248680 with an empty build
folder). Power and drop figures rest on the SRAMs' typical-only views and the
engine's own figure, so they are estimates; logic power is the top's power
less the 46 mW of fixed SRAM power of the specification's limits.

## Status

Release 1.4 is signed off. One `make signoff`, run from a fresh clone of
commit 3248680 with an empty build folder (run 027, 201 minutes),
rebuilt the engine and the top from the RTL and gave SIGNOFF PASS for
`corr_engine` and `mica_bb`. The engine equals release 1.3's by checksum. The
project's own checks passed: the scan shift through every chain, the
four-state runs of the routed netlists, the target checks with the skew goal
of 80 ps, flat timing, the check of the hand-off constraints and the read-back
of the hand-off LEF and Liberty. `make power` met the three power goals, and
the directed mode-change test passed on the RTL and on the routed netlists.
`make unit`, which CI runs and `make signoff` does not, passes every unit
testbench, the glitch-free mux's among them (CI from a clean clone of
589a6be).
The commits after 3248680 add the run records, documents, pictures and
`signoff/pending`, and split CI into five lanes (`checks/ci_lanes.sh`, `make
ci` and the job count of the top's early sign-off); they change no RTL, case,
constraint, layout stage or layout setting.

Open, each in `signoff/pending` or the integration notes (Known limits):

- Control mutants are 15 of 20 at both levels and coverage of the top 98.8%
  and 97.9%, below release 1.3's 16 of 20 and 98.9%, 98.2%, though above the
  specification's limits. At the top the shortfall is the sign-off command's
  verdict on one mutant under load: the mutant check alone at the same commit
  proved survivor 95 equivalent and caught 16 of 20 (run 027). Each survivor
  and uncovered branch is named with its cause in `signoff/pending`, in rows
  keyed `bar:`, which are the project's own and which the sign-off command
  does not read.
- The top's setup margin is +4.1 ps at sign-off and +0.16 ps in flat timing,
  on the timescale's count.
- A stuck clock-gate enable cannot be seen by scan: every gate's test enable
  is `test_mode`, and scan has no capture patterns.
- A pulse that spans a source switch, the restarted pulse of a step back near
  a crossing and a step or set during a switch are run by the unit benches
  only, since the locked testbench cannot judge them.
- The top's hand-off constraints repeat from build to build except for the
  order of the SRAMs' derate lines in some files. SRAM timing and all power
  and drop figures rest on the SRAMs' typical-only views and are estimates.

The fold of release 1.3 and the new PPS and mux tests are in run 025, the
tree's fix of the block skew at its cause in run 024, the clock gating with
its power by unit in run 026, and the release in run 027.

## Releases

| Release | Commit | Rebuilt and signed by | Run |
|---|---|---|---|
| 1.0 | 50f8b4c | `make signoff` at that commit | 012 |
| 1.1 | b583ac4 | `make signoff` at that commit | 015, rebuilt by 017 |
| 1.2 | a9a7096 | `make signoff` at that commit | 019, 023 |
| 1.3 | ad62279 | `make signoff ECO=pps_once` at that commit | 023 (first run 022 at 56ea5a2) |
| 1.4 | 3248680 | `make signoff` at that commit or at this checkout | 027 |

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
laid out afresh; the engine is release 1.3's, rebuilt identically.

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
check that the engine equals release 1.3's by checksum (`make
engine-identical`), the project's own checks (`make scan-shift`, `make
four-state`, `make targets`, `make flat-timing`, `make views-sdc`, `make
views-read`), the power of each traffic with its goal (`make power`) and the
directed mode-change test on the RTL and on the routed netlists (`make
mode-change`, `make mode-change-netlist`), and fails if any step failed;
`SIGNOFF_RUN_FLAGS=--record` renews `runs/signoff.csv`. Each own check has a
`-bad` target that shows it failing on a bad input, but for
`engine-identical`, which was seen failing on one changed checksum (run
027).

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
clone of 589a6be with an empty HOME it passed in 823 s (13.7 minutes) on 15
cores. The top's function checks were the longest lane (810 s), then the
engine's (739 s), the placements with the top's early sign-off (636 s, of
which the early sign-off took 362 s), the engine's proof and early sign-off
(355 s) and the lane of the unit testbenches, model tests, cases and bench
(207 s).
The top's early sign-off now takes its nine timing runs and its three
audits of each mode's constraints side by side (`TOP_EARLY_JOBS=9`): with
three jobs the audits, about three minutes each, waited for one another, the
step took 736 s, and CI at beb1d60, in the four lanes of before, took 1,459
s, over its 20 minutes.

The tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
