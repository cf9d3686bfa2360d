set scripts [file dirname [info script]]
source $scripts/top_libraries.tcl
source $scripts/scan_cells.tcl
set out $::env(OUT_DIR)
read_db $out/pdn.odb

read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement, pins after a first pass
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $scripts/top_pins.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the top's scan chains, by place; each test clock mux roots a tree, and the reset pins belong to no clock
set scan_chain_count 4
set scan_pin_edge south
set tree_roots {u_clock_reset.*_test_mux.u_cell}
set group_by_gate 1
set input_clocks {
    asynchronous {core_rst_n adc_rst_n ring_rst_n}
    u_clock_reset.u_adc_test_mux.u_cell {adc_data*}
    u_clock_reset.u_ring_test_mux.u_cell {ring_in_valid ring_in_data*}
    u_clock_reset.u_core_test_mux.u_cell {*}
}
source $scripts/scan_stitch.tcl

# buffering and legal rows, which gives scan_en its tree
estimate_parasitics -placement
repair_design

# scan_en is low in the functional modes, as sign-off times them, from here on
read_sdc $::env(SCAN_IDLE_SDC)

# setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/place_paths.rpt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# congestion from a global route of the placed design
global_route -verbose -allow_congestion -congestion_report_file $out/place_congestion.rpt
