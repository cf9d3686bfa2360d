# correlator engine partition, from the specification's targets
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks: setup uncertainty 3% of each period, rounded up to 0.1 ps, hold 8 ps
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
name = "ring_clk"
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# outline at RTL freeze: 73.926 x 49.410 um, from 58% utilization
[[goal]]
figure = "die_area_um2"
max = 3653
