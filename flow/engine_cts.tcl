source flow/read_corners.tcl

set out $::env(OUT_DIR)
read_db $out/place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the platform prices clock wires at 51 ohm/um, but the trunks run on M5 and M6
set_wire_rc -clock -layer M5

# clock trees
# one balanced tree for each clock port, with a skew bound that leaves room for what routing adds
clock_tree_synthesis \
    -buf_list $::env(CLOCK_BUFFERS) \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) \
    -apply_ndr half
set_propagated_clock [all_clocks]
write_db $out/steps/4_1_cts.odb

# port budgets now count from the mean arrival of the built tree
source flow/read_modes.tcl

estimate_parasitics -placement
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
}

# setup, then hold in both modes with margin for the routed wires
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
write_db $out/steps/4_2_repair_timing.odb

# reports
estimate_parasitics -placement
report_design_area
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach scene {slow fast shift_fast} {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 >> $out/cts_paths.rpt

write_db $out/cts.odb
