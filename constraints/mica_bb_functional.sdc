set pll_hi_period 814.6
set pll_lo_period 2443.8
set ring_period 20000.0
set glitch_free_mux u_clock_reset.u_glitch_free_mux

# PLL clocks
# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
create_clock -name pll_hi -period $pll_hi_period [get_ports pll_hi]
set_clock_uncertainty -setup [expr {ceil(0.3 * $pll_hi_period) / 10.0}] [get_clocks pll_hi]
set_clock_uncertainty -hold 8.0 [get_clocks pll_hi]

create_clock -name pll_lo -period $pll_lo_period [get_ports pll_lo]
set_clock_uncertainty -setup [expr {ceil(0.3 * $pll_lo_period) / 10.0}] [get_clocks pll_lo]
set_clock_uncertainty -hold 8.0 [get_clocks pll_lo]

# core clock
# The glitch-free mux passes the selected PLL clock unchanged, so core_clk is a combinational copy
# of it at the mux output.
create_generated_clock -name core_clk -source [get_ports $core_source] -master_clock $core_source -combinational \
  [get_pins $glitch_free_mux.u_output/Y]
# Both PLL clocks stop at the test clock mux behind the glitch-free mux, so that core_clk alone clocks the core
# tree. Stopped at the glitch-free mux output itself, they would not reach the generated clock's pin, and
# core_clk would lose the PLL leg from its source latency.
set_sense -type clock -stop_propagation -clocks [get_clocks {pll_hi pll_lo}] [get_pins u_clock_reset.u_core_test_mux.u_cell/A1]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# converter clock
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $adc_period) / 10.0}] [get_clocks adc_clk]
set_clock_uncertainty -hold 8.0 [get_clocks adc_clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $ring_period) / 10.0}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# test_mode is static and low in the functional modes, so every tree root takes its functional clock
set_case_analysis 0 [get_ports test_mode]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# converter, against the adc_clk pin, because the converter forwards that clock with its data
set_input_delay -clock adc_clk -max 3600.0 [get_ports adc_data[*]]
set_input_delay -clock adc_clk -min 500.0 [get_ports adc_data[*]]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 9000.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 9000.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# time outputs
set time_outputs [get_ports {pps_out time_out[*]}]
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $time_outputs
set_output_delay {*}$core_outside -min 0.0 $time_outputs

# scan ports on the core clock, so that the flow builds the scan_en tree and repairs hold on the shift paths
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# crossings
# Every crossing ends in a synchronizer or carries data held since before its synchronized toggle,
# and hold has no meaning between unrelated clocks. A toggle or a held word is bounded by one period
# of its destination clock, inside the two cycles of the synchronizer that qualifies it.

# resets, asserted asynchronously at their pins and synchronized in each domain they reach
# test_mode is low in these modes, so a reset port reaches registers only at the first stages of its
# synchronizers. The timer keeps the pin input of each AO22 test bypass open even with its select
# constant, so that input is disabled.
foreach reset_sync {u_core_reset_sync u_adc_reset_sync u_ring_reset_sync u_pll_hi_reset_sync} {
  set_disable_timing -from B1 -to Y [get_cells u_clock_reset.$reset_sync.u_bypass]
}

# Each port is bounded by one period of the fastest domain that synchronizes it: core_rst_n by
# pll_hi, which also clocks the glitch-free mux, adc_rst_n by the converter clock and ring_rst_n
# by the ring clock.
set reset_ports [get_ports {core_rst_n adc_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $pll_hi_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $adc_period -from [get_ports adc_rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from $reset_ports

# converter FIFO: Gray pointers, held words and chunk tag, capture requests and status
# Both directions take one core period, the faster clock, so that the bits of a Gray pointer
# never differ by more than one step at the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# ring handshakes: request and acknowledge toggles with their held fields
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# rate monitor: converter edge, marker and restart toggles in, gap results held behind a toggle out
set_max_delay -ignore_clock_latency $pll_hi_period -from [get_clocks adc_clk] -to [get_clocks pll_hi]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks pll_hi]
set_max_delay -ignore_clock_latency $adc_period -from [get_clocks pll_hi] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks pll_hi] -to [get_clocks adc_clk]

# mode controller and the PLL domains: mode request and rate check out, dead time, gap and rate results in
set_max_delay -ignore_clock_latency $pll_hi_period -from [get_clocks core_clk] -to [get_clocks pll_hi]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pll_hi]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pll_hi] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pll_hi] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $pll_lo_period -from [get_clocks core_clk] -to [get_clocks pll_lo]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pll_lo]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pll_lo] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pll_lo] -to [get_clocks core_clk]

# glitch-free mux: each source's enable into the other source's synchronizer
set_max_delay -ignore_clock_latency $pll_lo_period -from [get_clocks pll_hi] -to [get_clocks pll_lo]
set_false_path -hold -from [get_clocks pll_hi] -to [get_clocks pll_lo]
set_max_delay -ignore_clock_latency $pll_hi_period -from [get_clocks pll_lo] -to [get_clocks pll_hi]
set_false_path -hold -from [get_clocks pll_lo] -to [get_clocks pll_hi]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the derate.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram7_256x256 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
