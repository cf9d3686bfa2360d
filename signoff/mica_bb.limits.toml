# Mica-BB top level, from the specification's targets
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram7_128x64 = 2.0
fakeram_256x64 = 2.0
fakeram7_256x256 = 5.0
fakeram7_2048x39 = 5.0

# clocks: setup uncertainty 3% of each period, rounded up to 0.1 ps, hold 8 ps
[[timing.clock]]
name = "pll_hi"
period_ns = 0.8146
uncertainty_ns = [0.008, 0.0245]

[[timing.clock]]
name = "pll_lo"
period_ns = 2.4438
uncertainty_ns = [0.008, 0.0734]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["wide"]
period_ns = 0.8146
uncertainty_ns = [0.008, 0.0245]

[[timing.clock]]
name = "core_clk"
modes = ["narrow"]
period_ns = 2.4438
uncertainty_ns = [0.008, 0.0734]

[[timing.clock]]
name = "adc_clk"
modes = ["wide"]
period_ns = 8.146
uncertainty_ns = [0.008, 0.2444]

[[timing.clock]]
name = "adc_clk"
modes = ["narrow"]
period_ns = 24.438
uncertainty_ns = [0.008, 0.7332]

[[timing.clock]]
name = "ring_clk"
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports
[[timing.port]]
name = "adc_data"
modes = ["wide", "narrow"]
input_ns = [0.5, 3.6]
against = "pin"

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["wide", "narrow"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["wide", "narrow"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["pps_out", "time_out"]
modes = ["wide", "narrow"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the sustained workload
[[goal]]
figure = "bench_channels_per_chunk"
min = 128

# outline at RTL freeze: 328.536 x 252.720 um, from 52% utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 83028
