# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz in wide
mode or 409.2 MHz in narrow mode, closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe. The top `mica_bb`
holds the loop processor, the pass scheduler, the timescale and 17 SRAMs. The
correlator engine `corr_engine` is hardened once and placed eight times.

![Top level after global placement](runs/img/mica_bb_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/index.rst).

## Status

The block is not signed off. The engine `corr_engine` gave SIGNOFF PASS in a
whole run at commit 77bdc9a (run 004, figures in
[runs/signoff.csv](runs/signoff.csv)). The top `mica_bb` is placed within its
clock with scan, and its clock trees, routing and sign-off are still to come.
Open items stand in [signoff/pending](signoff/pending) with their figures.
The RTL is not frozen.

Figures below come from commit 343eea0 and later, in the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| engine setup, wide, SS, 5% OCV | 0 ps | +37.3 ps routed | 004 |
| engine hold, FF | 0 ps | +13.9 ps routed | 004 |
| top setup, wide, SS | 0 ps | +37.8 ps placed, ideal clocks | 003 |
| engine clock skew | 80 ps | 71 ps (sign-off figure), 29 ps among registers | 004 |
| SLVT share | at most 35% | engine 6% of cells | 004 |
| engine utilization | 58% | 58.2% of the core at floorplan | 002 |
| top utilization | 52% | 51.5% at floorplan | 003 |
| outline | 1.3:1, wider east-west | 325.9 x 250.6 um (1.30:1) | 003 |
| channels between partitions | at most 12 um | 11.1 um | 003 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | floorplan check passes | 003 |
| layers | partitions M1-M6, top M1-M7 | engine routed on M2-M6; top check passes | 003, 004 |
| engine IR drop share | 0.6% | within limit at sign-off | 004 |
| channels per chunk | at least 128 | 128 | bench |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 75%, engine 97% and 75% | bench |
| block skew, insertion delay, top IR drop, PPS match | requirements | not measured yet | |

The directed mode-change test runs every change under load with no lost
ring access, no corrupted context and no short clock pulse, but fails on two
points listed in the pending file.

## Building

`make` rebuilds every result from the committed files into `build/`, which may
be a link to a cache folder. `make test` runs the model's tests, checks that
the committed test cases equal what the generator makes, and runs the
testbench on every case. `make mode-change` runs the directed mode-change
test. `.ci/run` runs `make ci`. The tools, their versions and the step each
one runs are in [tools/README.rst](tools/README.rst). The machine's `signoff`
command is the project's sign-off and must be installed.
