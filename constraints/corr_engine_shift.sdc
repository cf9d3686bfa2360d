set scan_period 10000.0

# clocks
# the top selects scan_clk at the root of every tree, so both clock ports carry one clock
create_clock -name scan_clk -period $scan_period [get_ports {core_clk ring_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# test_mode is static and high in shift; it opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_inputs [get_ports {core_rst_n ring_rst_n replay_valid replay_data[*] load_valid load_addr[*] load_data[*]
    ring_in_valid ring_in_data[*] scan_en scan_in[*]}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max [expr {0.50 * $scan_period}] $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max [expr {0.50 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
