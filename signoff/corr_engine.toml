include = ["signoff/corr_engine.limits.toml", "signoff/power/$power.toml"]
design = "designs/corr_engine.json"

# power is measured on one traffic of signoff/power/ (wide, narrow or idle), and another build or case folder can be
# named, such as a release's (-D engine_dir=DIR)
[vars]
engine_dir = "build/corr_engine"
power = "wide"
case_root = "tests/cases"

[files]
synth = "$engine_dir/synth.v"
def = "$engine_dir/final.def"
gds = "$engine_dir/final.gds"

# modes
[[mode]]
name = "wide"
sdc = ["constraints/corr_engine_wide.sdc", "constraints/corr_engine_scan_idle.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/corr_engine_narrow.sdc", "constraints/corr_engine_scan_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_engine_shift.sdc"]

# port budgets, from the top's paths to and from the engine pins
[[timing.port]]
name = ["core_rst_n", "replay_valid", "replay_data", "load_valid", "load_addr", "load_data"]
modes = ["wide", "narrow"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["store_valid", "store_addr", "store_data"]
modes = ["wide", "narrow"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["ring_rst_n", "ring_in_valid", "ring_in_data"]
modes = ["wide", "narrow"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["wide", "narrow"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["wide", "narrow"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs of the top, which the engine's bench runs around it; the kit's models OR each write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

# crossings between ring_clk and core_clk, all in the ring node's handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.request_level*"]
reason = "four-phase request level into the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.acknowledge_level*"]
reason = "four-phase acknowledge level back into the ring side"

[[crossing]]
scheme = "synchroniser"
from = ["u_pins.ring_reset_n*"]
reason = "ring reset into the core side, which clears the core half of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_pins.core_reset_n*"]
reason = "core reset into the ring side, which answers not ready and clears the ring half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write*", "u_ring_node.address*"]
reason = "request type and address, held from before the request level rises until the acknowledge returns; the engine registers are read-only, so no write data crosses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.held_status*", "u_ring_node.u_handshake.held_data*"]
reason = "response fields, loaded with the acknowledge and held until the next request"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches four chains after global placement; the RTL leaves scan_in unread and ties scan_out low"
