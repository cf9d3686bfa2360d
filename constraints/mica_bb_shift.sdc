set scan_period 10000.0
set pll_hi_period 814.6
set pll_lo_period 2443.8

# scan clock
# setup uncertainty is 3% of each period, rounded up to 0.1 ps.
# test_mode selects scan_clk at the root of the core, converter, ring and PLL register trees,
# so one clock shifts every chain.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $scan_period) / 10.0}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# PLL clocks, which reach only the glitch-free mux's clock gates in shift
create_clock -name pll_hi -period $pll_hi_period [get_ports pll_hi]
set_clock_uncertainty -setup [expr {ceil(0.3 * $pll_hi_period) / 10.0}] [get_clocks pll_hi]
set_clock_uncertainty -hold 8.0 [get_clocks pll_hi]

create_clock -name pll_lo -period $pll_lo_period [get_ports pll_lo]
set_clock_uncertainty -setup [expr {ceil(0.3 * $pll_lo_period) / 10.0}] [get_clocks pll_lo]
set_clock_uncertainty -hold 8.0 [get_clocks pll_lo]

# test_mode is static and high in shift; it selects scan_clk and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# test clock muxes
# the timer keeps the deselected input of each AO22 test mux open even with its select constant,
# so that input is disabled to keep the PLL clocks off the scan trees.
foreach mux {u_core_test_mux u_adc_test_mux u_ring_test_mux u_pll_hi_test_mux u_pll_lo_test_mux} {
  set_disable_timing -from A1 -to Y [get_cells u_clock_reset.$mux.u_cell]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_inputs [get_ports {adc_data[*] ring_in_valid ring_in_data[*] core_rst_n adc_rst_n ring_rst_n scan_in[*]}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# glitch-free mux enables
# the enable synchronizers shift on scan_clk into the PLL clock gates, which test_mode holds open.
# each enable is bounded by one pll_hi period, and hold has no meaning between the unrelated clocks.
set_max_delay -ignore_clock_latency $pll_hi_period -from [get_clocks scan_clk] -to [get_clocks {pll_hi pll_lo}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pll_hi pll_lo}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have only a typical view, so they take twice the derate.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram7_256x256 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
