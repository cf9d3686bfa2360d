# Mica-BB

Mica-BB is the dual-antenna carrier-phase baseband of a GNSS timing receiver
in ASAP7. It captures 4-bit I and Q samples from two antennas, correlates 128
channels on both antennas in eight correlator engines at 1227.6 MHz (wide
mode) or 409.2 MHz (narrow mode), closes the code and carrier loops once per
epoch, and steers a 64-bit timescale with a PPS strobe. The top `mica_bb`
holds the loop processor, the scheduler, the timescale and 17 SRAMs; the
correlator engine `corr_engine` is hardened once and placed eight times.

![Top level after global placement](runs/img/mica_bb_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst), and the run records are in
[runs/](runs/index.rst).

## Status

The design is not signed off. Both levels are synthesized and placed at
1227.6 MHz; the engine has gone further, as the table says. Open items are
listed in [signoff/pending](signoff/pending) with their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, wide mode | 814.6 ps | engine placed WNS +17 ps | 002 |
| SLVT share | at most 35% | engine 4% of cells | 002 |
| engine utilization | 58% | 58.2% of the core (60.4% with taps) | 002 |
| top utilization | 52% | 51.5% at floorplan | 003 |
| outline | 1.3:1, wider east-west | 325.9 x 250.6 um (1.30:1) | 003 |
| channels between partitions | at most 12 um | 11.1 um | 003 |
| keep-out | 40 x 35 um, only pll_hi and pll_lo | floorplan check passes | 003 |
| layers | partitions M1-M6, top M1-M7 | floorplan check passes | 002, 003 |
| skew, insertion delay, IR drop, PPS match | see the requirements | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run yet | |

## Building

`make` rebuilds every result from the committed files into `build/`, which may
be a link to a cache folder. `make test` runs the model's tests, checks that
the committed test cases equal what the generator makes, and runs the
testbench on every case. `.ci/run` runs `make ci`. The tools and their
versions, and which tool runs each step, are in [tools/README.rst](tools/README.rst).
The machine's `signoff` command is the project's sign-off and must be
installed.
