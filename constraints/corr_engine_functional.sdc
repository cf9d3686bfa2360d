set ring_period 20000.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
# setup uncertainty is 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 600.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# test_mode is static; the functional modes run with every clock gate under its own enable
set_case_analysis 0 [get_ports test_mode]

# ring node crossings
# each bound is one core cycle, well inside the two destination cycles of the synchronizer that follows,
# and hold has no meaning between the unrelated clocks
set handshake u_ring_node.u_handshake

# request level into its core-side synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_pins $handshake.u_request_sync.stage*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins $handshake.u_request_sync.stage*/D]

# acknowledge level into its ring-side synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_pins $handshake.u_acknowledge_sync.stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins $handshake.u_acknowledge_sync.stage*/D]

# request type and address, held from before the request rises until the acknowledge returns
set request_fields [get_cells {u_ring_node.write* u_ring_node.address*}]
set_max_delay -ignore_clock_latency $core_period -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# response fields, loaded with the acknowledge and held until the next request
set response_fields [get_cells $handshake.held_*]
set_max_delay -ignore_clock_latency $core_period -from $response_fields -to [get_clocks ring_clk]
set_false_path -hold -from $response_fields -to [get_clocks ring_clk]

# each reset into the other domain's synchronizer, so that both halves of the handshake clear together
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_pins $handshake.u_ring_reset_sync.stage*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins $handshake.u_ring_reset_sync.stage*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_pins $handshake.u_core_reset_sync.stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins $handshake.u_core_reset_sync.stage*/D]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

set core_inputs [get_ports {core_rst_n replay_valid replay_data[*] load_valid load_addr[*] load_data[*]}]
set core_outputs [get_ports {store_valid store_addr[*] store_data[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {0.70 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.70 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max [expr {0.60 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.60 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan ports on the core clock, so that the flow builds the scan_en tree and repairs hold on the shift paths
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# scan paths between the core and ring trees
# They carry data only in shift, where scan_clk drives both trees and the shift constraints time them.
# Here they get the bound of the other crossings and no hold check. The chain that holds the ring
# registers enters them from a core register and leaves them for another.
set ring_scan_pins [get_pins -quiet -of_objects [all_registers -clock ring_clk -cells] -filter "name == SI || name == SE"]
if {[llength $ring_scan_pins]} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $ring_scan_pins
    set_false_path -hold -from [get_clocks core_clk] -to $ring_scan_pins
}
set core_scan_pins [get_pins -quiet -of_objects [all_registers -clock core_clk -cells] -filter "name == SI"]
if {[llength $core_scan_pins]} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $core_scan_pins
    set_false_path -hold -from [get_clocks ring_clk] -to $core_scan_pins
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
