set scripts [file dirname [info script]]
source $scripts/top_libraries.tcl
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

# buffering and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place_paths.rpt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# congestion from a global route of the placed design
global_route -verbose -allow_congestion -congestion_report_file $out/place_congestion.rpt
