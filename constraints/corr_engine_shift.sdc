set scan_period 10000.0

# clocks
# The top selects scan_clk at the root of every tree, and reaches these two pins through separate test clock
# muxes and trees, whose arrivals it matches only to within tens of ps, with derates on each tree apart. Each
# pin carries its own copy of the scan clock, and paths between them take 100 ps more hold uncertainty, which
# covers the difference between the top's two arrivals in shift at FF.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
create_clock -name scan_ring_clk -period $scan_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_ring_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {scan_clk scan_ring_clk}]
set_clock_uncertainty -hold 108.0 -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_clock_uncertainty -hold 108.0 -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]

# test_mode is static and high in shift; it opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# each port against the tree of the registers behind it: the ring ports and a chain that ends on the ring tree
# against the ring pin's clock, the rest against the core pin's
set ring_registers {}
foreach register [all_registers -clock [get_clocks scan_ring_clk]] {
    lappend ring_registers [get_full_name $register]
}
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
foreach port [get_ports scan_out*] {
    set net [get_nets [get_full_name $port]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![llength $driver] || ![string match BUF* [get_property $driver ref_name]]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    if {[llength $driver] && [get_full_name $driver] in $ring_registers} {
        lappend ring_outputs $port
    }
}
set core_inputs [get_ports {core_rst_n replay_valid replay_data[*] load_valid load_addr[*] load_data[*] scan_en
    scan_in[*]}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $ring_outputs} {
        lappend core_outputs $port
    }
}
set core_outside [at_mean_arrival scan_clk]
set ring_outside [at_mean_arrival scan_ring_clk]
set_input_delay {*}$core_outside -max [expr {0.50 * $scan_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$ring_outside -max [expr {0.50 * $scan_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $scan_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $scan_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
