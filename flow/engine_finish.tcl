source flow/read_corners.tcl

set out $::env(OUT_DIR)
read_db $out/route.odb

# fill every row; fillers carry only the rails, so they go in after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted wires, written after the database, since extraction drops the router's patches
source flow/read_modes.tcl
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_design_area
foreach scene {slow fast shift_fast} {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 >> $out/final_paths.rpt

# static drop of the grid fed over its M6 pins, at the timer's default activity; sign-off judges it on the workload
report_power -corner slow
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
}
