# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe. The top `mica_bb`
holds the loop processor, the pass scheduler, the timescale and 17 SRAMs. The
correlator engine `corr_engine` is hardened once and placed eight times.

![Top level after routing](runs/img/mica_bb_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/index.rst).

## Status

The block is not signed off. The engine `corr_engine` gives SIGNOFF PASS in
a whole run at commit a67509a (run 006, figures in
[runs/signoff.csv](runs/signoff.csv)). The top `mica_bb` passes 27 checks of
its whole run at a67509a, including crossings, slack in every mode at SS and
FF, DRC, LVS, gatesim and mutants. It misses the static drop share on VDD
(1.69% against 1.4%, pending). Its `levels` check failed in that run because
the engine's report then predated the last assertion change; after the
engine's whole run at a67509a, `levels` passes on its own
(`--only levels`), so the top's last whole run stands at one failed check
that now passes and one open item.

Both levels are routed to GDS with LEF and SS, TT and FF Liberty views. The
project's own checks pass on the same layouts: the scan shift through all 36
chains, the four-state run of the routed netlists, flat timing of the top
with its eight engines in every mode at SS and FF, and the target checks.
Open items stand in [signoff/pending](signoff/pending) with their figures:
the top's static drop on VDD, and two points on which the directed
mode-change test still fails.

The RTL is frozen at commit a67509a. From here an RTL change needs a reason
from a report, a review or a failing test. With the freeze the die outline
is 328.536 x 252.720 um (83,027 um2) for the top and 73.926 x 49.410 um for
the engine, derived in the specification (Floorplan, Outline) from the
measured areas, the 1.3:1 aspect and the 58% and 52% utilization targets.

Figures below come from commit a67509a (layout as built at ca10228; the later commits change simulation code and documents only), built with `make views` at the
default four threads, and from the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +25.6 ps top, +41.1 ps engine | sign-off, 006 |
| hold, every mode, FF | 0 ps | +12.7 ps top, +11.5 ps engine | sign-off, 006 |
| flat timing, every mode, SS and FF | 0 ps | setup +20.0 ps, hold +6.5 ps | `make flat-timing`, 006 |
| core_clk skew in an engine | 80 ps | 8.1 ps | `make targets`, 006 |
| core_clk skew across the block | 100 ps | 69.3 ps | `make targets`, 006 |
| insertion from either PLL pin | 700 ps | 558.9 ps (pll_hi), 562.4 ps (pll_lo) | `make targets`, 006 |
| PPS clock to pin across modes | 20 ps at each corner | 3.5 ps SS, 0.9 ps FF | `make targets`, 006 |
| SLVT share of cells | at most 35% | engine 9.2%, top 21.3%, block 13.9% | `make targets`, 006 |
| engine utilization | 58% | 58.0% at floorplan, 62.3% routed | 002, 006 |
| top utilization, flat | 52% | 50.8% at floorplan, 55.7% routed | 006 |
| outline | 1.3:1, wider east-west | 328.5 x 252.7 um (1.30:1) | 006 |
| channels between partitions | at most 12 um | 11.07 um | `make targets`, 006 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | no cell, no other wire | `make targets`, 006 |
| layers | partitions M1-M6, top M1-M7 | engine M2-M6, top M2-M7 | sign-off |
| IR drop | 0.6% engine, 1.4% top | engine 0.135%; top VDD 1.69% (missed, pending), VSS 1.27% | sign-off |
| DRC, LVS | clean | both levels pass (ASAP7 stock-block rule classes not judged) | sign-off |
| coverage | 90% of lines and branches | top 98.3% lines, 97.6% branches; engine 95.5%, 95.4% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 28 of 30, 15 of 20; engine 29 of 30, 15 of 20 | sign-off |
| channels per chunk | at least 128 | 128 | bench |

## Building

`make` rebuilds every level from the committed files to GDS and writes the
hand-off views into `build/`, which may be a link to a cache folder.
`make signoff` does the same, runs the sign-off command on both levels and
then the project's own checks (`make scan-shift`, `make four-state`,
`make targets`, `make flat-timing`), and fails if any step failed. Each own
check has a `-bad` target that shows it failing on a bad input. `make test`
runs the model's tests, checks that the committed test cases equal what the
generator makes, and runs the testbench on every case. `make mode-change`
runs the directed mode-change test. `.ci/run` runs `make ci`. The tools,
their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed.
