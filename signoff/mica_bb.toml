include = ["signoff/mica_bb.limits.toml", "signoff/power/mica_bb_$power.toml", "$engine_power"]
design = "designs/mica_bb.json"

# Power is measured on one traffic of signoff/power/ (wide, narrow or idle), with its goal, and another build or case
# folder can be named, such as a release's (-D top_dir=DIR). Each engine counts at the power of the engine's whole run,
# which is on sustained wide traffic. For another traffic, engine_power names a file with [power.macro_mw]
# corr_engine from the engine's run on it, which make power writes; by default it names a file already read, which
# adds nothing.
[vars]
engine_views = "build/corr_engine"
engine_power = "signoff/power/$power.toml"
top_dir = "build/mica_bb"
power = "wide"
case_root = "tests/cases"

[files]
synth = "$top_dir/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# modes
[[mode]]
name = "wide"
sdc = ["constraints/mica_bb_wide.sdc", "constraints/mica_bb_scan_idle.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/mica_bb_narrow.sdc", "constraints/mica_bb_scan_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mica_bb_shift.sdc"]

# scan ports in the functional modes, where the flow times the chain ends on the core clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["wide", "narrow"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SRAMs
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

# correlator engine, hardened once and placed eight times
[[macro]]
name = "corr_engine"
lef = "$engine_views/corr_engine.lef"
gds = "$engine_views/final.gds"
lib = { slow = "$engine_views/corr_engine_slow.lib", typical = "$engine_views/corr_engine_typical.lib", fast = "$engine_views/corr_engine_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "ring_rst_n"]
modes = ["wide", "narrow"]
reason = "outside pins, asserted asynchronously and synchronized in every domain that they reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset_sync.u_sync.stage*", "u_clock_reset.u_ring_reset_sync.u_sync.stage*"]
reason = "a synchronized reset into the other domain of a FIFO or handshake, so that both halves clear together"

# converter FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.write_gray*", "u_adc_fifo.read_gray*"]
gated_by = ["u_adc_fifo.clear", "u_adc_fifo.u_clear_sync.stage*", "u_adc_fifo.adc_request", "u_adc_fifo.u_acknowledge_sync.stage*"]
reason = "Gray-coded write and read pointers; each pointer synchronizer is cleared by its own half's clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.clear*", "u_adc_fifo.adc_request*", "u_adc_fifo.u_clear_sync.stage*"]
reason = "clear request and acknowledge between the FIFO halves"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.memory*", "u_capture.chunk_tag*"]
reason = "FIFO words written before the write pointer moves, and the chunk tag held until the core side takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.overflow_flag*", "u_capture.holding*", "u_capture.running*", "u_capture.count_started*", "u_capture.acknowledge*"]
gated_by = ["u_adc_fifo.clear", "u_adc_fifo.u_clear_sync.stage*", "u_adc_fifo.adc_request", "u_adc_fifo.u_acknowledge_sync.stage*"]
reason = "capture status levels, the converter's count out of reset among them, into the core and the overflow acknowledge back; the FIFO clear of the receiving half clears each synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.control*", "u_mode.capture_hold*", "u_mode.rate_check*"]
reason = "capture enable, hold and rate check levels from the core"

# rate monitor
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.adc_edge_toggle*", "u_capture.marker_toggle*", "u_capture.start_toggle*", "u_capture.restart_toggle*"]
reason = "converter edge, marker, start and restart toggles into the pll_hi counters"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_monitor.gap_toggle*", "u_rate_monitor.rate_stable*"]
gated_by = ["u_adc_fifo.clear", "u_adc_fifo.u_clear_sync.stage*", "u_adc_fifo.adc_request", "u_adc_fifo.u_acknowledge_sync.stage*"]
reason = "gap toggle and rate level from the pll_hi counters; the FIFO clear of the receiving half clears each synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rate_monitor.gap", "u_rate_monitor.gap_tens"]
reason = "gap results held from before the gap toggle until the next restart"

# glitch-free mux and mode controller
[[crossing]]
scheme = "other"
from = ["u_mode.narrow_request*", "u_clock_reset.u_glitch_free_mux.u_hi_reset_sync.stage*", "u_clock_reset.u_glitch_free_mux.u_hi_sync.stage*", "u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
to = ["u_clock_reset.u_glitch_free_mux.u_hi_sync.stage*", "u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
modes = ["wide", "narrow"]
reason = "the mux handover: each enable synchronizer takes the select with the other synchronizer's first stage and enable, so that a source starts only after the other is seen stopped with no handover under way; the mode-change test and the mux unit test, which sweeps a core reset through a switch, cover it"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
to = ["u_timescale.*"]
modes = ["wide", "narrow"]
reason = "the pll_lo enable, read by the timescale without a synchronizer so that the first edge of the new source counts in its mode: it rises only while core_clk is stopped, half a pll_lo period before the first pll_lo edge, and falls only on a falling edge of pll_lo while pll_lo drives core_clk, so it is settled at every core_clk edge; the mode-change test and the timescale and mode controller unit tests cover it"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_glitch_free_mux.u_hi_reset_sync.stage*"]
to = ["u_clock_reset.u_glitch_free_mux.u_lo_reset_sync.stage*"]
modes = ["wide", "narrow"]
reason = "the core reset taken on the falling edge of pll_hi into the pll_lo synchronizer that disarms the pll_lo enable synchronizer's hold"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode.narrow_request*", "u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*", "u_clock_reset.u_glitch_free_mux.dead_toggle*"]
reason = "selected source and mode request levels, and the dead time toggle"

[[crossing]]
scheme = "qualified"
from = ["u_clock_reset.u_glitch_free_mux.dead_time"]
reason = "dead time held from before its toggle until the next switch"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake.request_level*", "u_ring.u_handshake.acknowledge_level*"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address*", "u_ring.write*", "u_ring.payload*", "u_ring.u_handshake.held_status*", "u_ring.u_handshake.held_data*"]
reason = "request fields held from before the request level rises until the acknowledge returns, and response fields held until the next request"

# shift
[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_glitch_free_mux.u_hi_sync.stage*", "u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
modes = ["shift"]
reason = "the enable flops shift on scan_clk into the PLL clock gates, which test_mode holds open"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin at the floorplan; the RTL leaves scan_in unread and ties scan_out low"
