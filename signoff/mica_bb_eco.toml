include = "signoff/mica_bb.limits.toml"
design = "designs/mica_bb_eco.json"

[vars]
engine_views = "build/corr_engine"

# release 1.1: the PPS-enable ECO on the routed top of release 1.0; the reference netlist is the patched RTL
# resynthesized as the release was
[files]
synth = "build/mica_bb_eco/synth.v"
def = "build/mica_bb_eco/final.def"
gds = "build/mica_bb_eco/final.gds"

[frozen]
start = "build/mica_bb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the three new registers on the core clock tree, and the old fan-in cones' cells that drive nothing once the new
# cones are in; the ECO stage lists each as it removes it
except = [
  "u_registers.control[5]$_SDFFE_PP0P_", "u_timescale.pps_enable_stage[0]$_SDFF_PP0_",
  "u_timescale.pps_enable_stage[1]$_SDFF_PP0_", "_46910_", "_46915_", "_46979_", "_46980_", "_46981_", "_47005_",
  "_47006_", "_47012_", "_47013_", "_47016_", "_47017_", "_47018_", "_47071_", "_47073_", "_47074_", "_47077_",
  "_47078_", "_47081_", "_47082_", "_47083_", "_47084_", "_47086_", "_47150_", "_47151_", "_47152_", "_47153_",
  "_47154_", "_47155_", "_47156_", "_47157_", "_47158_", "_47159_", "_47160_", "_47161_", "_47162_", "_47163_",
  "_47166_", "_47170_", "_47173_", "_47174_", "_47175_", "_47176_", "_47177_", "_47178_", "_47179_", "_47180_",
  "_47181_", "_47182_", "_47183_", "_47184_", "_47185_", "_47186_", "_47187_", "_47188_", "_47189_", "_47190_",
  "_47191_", "_47192_", "_47193_", "_47194_", "_47195_", "_47196_", "_47197_", "_47206_", "_47207_", "_47208_",
  "_47209_", "_47210_", "_47211_", "_47212_", "_47213_", "_47214_", "_47215_", "_47216_", "_47217_", "_47218_",
  "_47219_", "_47220_", "_47221_", "_47230_", "_47231_", "_47232_", "_47233_", "_47234_", "_47235_", "_47236_",
  "_47237_", "_47238_", "_47239_", "_47240_", "_47241_", "_47242_", "_47243_", "_47244_", "_47245_", "_47246_",
  "_47247_", "_47248_", "_47249_", "_47250_", "_47251_", "_47252_", "_47253_", "_47254_", "_47255_", "_47256_",
  "_47257_", "_47258_", "_47262_", "_47265_", "_47266_", "_47267_", "_47268_", "_47269_", "_47270_", "_47271_",
  "_47272_", "_47273_", "_47274_", "_71680_", "_71681_", "_71682_", "_71683_", "_71684_", "_71685_", "_71686_",
  "_71687_", "_71688_", "_71689_", "_71690_", "load_slew35840", "load_slew35843", "load_slew35844", "load_slew35845",
  "load_slew35846", "load_slew36300", "load_slew36301", "load_slew36307", "load_slew36322", "load_slew36335",
  "load_slew36849", "load_slew36941", "load_slew37195", "load_slew37200", "load_slew37303", "load_slew37609",
  "load_slew37660", "load_slew37985", "load_slew38089", "load_slew38502", "load_slew38820", "load_slew39302",
  "load_slew39721", "load_slew40246", "load_slew40304", "load_slew40718", "load_slew40719", "load_slew40832",
  "load_slew41454", "max_length26061", "max_length36969", "max_length37194", "max_length37199", "max_length37620",
  "max_length39066", "max_length40899", "max_length41452", "rebuffer10062", "rebuffer10063", "rebuffer10064",
  "rebuffer1009", "rebuffer1010", "rebuffer1024", "rebuffer1025", "rebuffer1028", "rebuffer1029", "rebuffer1030",
  "rebuffer1033", "rebuffer1034", "rebuffer1037", "rebuffer11452", "rebuffer13048", "rebuffer13049", "rebuffer13134",
  "rebuffer13138", "rebuffer13139", "rebuffer14107", "rebuffer14655", "rebuffer14659", "rebuffer15485",
  "rebuffer15488", "rebuffer15490", "rebuffer15491", "rebuffer15492", "rebuffer16249", "rebuffer16251",
  "rebuffer19374", "rebuffer21161", "rebuffer22445", "rebuffer22446", "rebuffer22447", "rebuffer22585",
  "rebuffer22586", "rebuffer22668", "rebuffer23036", "rebuffer23040", "rebuffer23041", "rebuffer23043",
  "rebuffer23529", "rebuffer23736", "rebuffer23737", "rebuffer2576", "rebuffer2582", "rebuffer26310",
  "rebuffer26358", "rebuffer27603", "rebuffer28374", "rebuffer28589", "rebuffer42436", "rebuffer42610",
  "rebuffer488", "rebuffer5919", "rebuffer679", "rebuffer682", "remap31802"
]
reason = "CONTROL bit 5 and the two stages of the PPS enable are new registers, sinks of the core tree; the other cells belong to the release's fan-in cones of the changed registers and are left without a load by the new cones"

# the patch needs the new cones (303 cells, the three new registers among them, in 611 nets with the new
# registers' clock, scan enable and chain nets) and buffers for them; up to two buffers a cone cell are allowed,
# since the cones read 305 register and macro outputs spread over the whole top, against 0.7 a cell that the
# release's repairs added on average. Rerouted nets are bounded at twice the patch's nets and buffers, for the
# router's rip-up around them. Only cells of the old cones (722) may go, and no cell of the release may move or
# change size.
[[goal]]
figure = "cells_added"
max = 909

[[goal]]
figure = "cells_removed"
max = 722

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2434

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
from = ["u_capture.overflow_flag*", "u_capture.holding*", "u_capture.running*", "u_capture.acknowledge*"]
gated_by = ["u_adc_fifo.clear", "u_adc_fifo.u_clear_sync.stage*", "u_adc_fifo.adc_request", "u_adc_fifo.u_acknowledge_sync.stage*"]
reason = "capture status levels into the core and the overflow acknowledge back; the FIFO clear of the receiving half clears each synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.control*", "u_mode.capture_hold*", "u_mode.rate_check*"]
reason = "capture enable, hold and rate check levels from the core"

# rate monitor
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.adc_edge_toggle*", "u_capture.marker_toggle*", "u_capture.restart_toggle*"]
reason = "converter edge, marker and restart toggles into the pll_hi counters"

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
from = ["u_mode.narrow_request*", "u_clock_reset.u_glitch_free_mux.u_hi_sync.stage*", "u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
to = ["u_clock_reset.u_glitch_free_mux.u_hi_sync.stage*", "u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
modes = ["wide", "narrow"]
reason = "the mux handover: each enable synchronizer takes the select with the other source's enable, so that a source starts only after the other is seen stopped; the mode-change test covers it"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_glitch_free_mux.u_lo_sync.stage*"]
to = ["u_timescale.*"]
modes = ["wide", "narrow"]
reason = "the pll_lo enable, read by the timescale without a synchronizer so that the first edge of the new source counts in its mode: it rises only while core_clk is stopped, half a pll_lo period before the first pll_lo edge, and falls only on a falling edge of pll_lo while pll_lo drives core_clk, so it is settled at every core_clk edge; the mode-change test and the timescale and mode controller unit tests cover it"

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
