source flow/top_corners.tcl

set out $::env(OUT_DIR)
read_db $out/route.odb
source flow/top_modes.tcl
source $::env(RC_SCRIPT)

# last setup misses on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
source flow/top_timing_eco.tcl

# fill every row; fillers carry only the rails, so they go in after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted wires, written after the database, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_design_area
foreach scene {slow fast narrow_slow narrow_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene -include_internal_latency
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 >> $out/final_paths.rpt

# clock to pin of the PPS strobe from either PLL pin, which must match across the modes at each corner
foreach corner {slow fast} scenes {{slow narrow_slow} {fast narrow_fast}} {
  set arrivals {}
  foreach scene $scenes {
    set path_end [find_timing_paths -path_delay max -scenes $scene -to [get_ports pps_out]]
    lappend arrivals [expr {1e12 * [$path_end data_arrival_time]}]
  }
  puts [format "pps_out clock to pin at %s: wide %.1f ps, narrow %.1f ps, apart %.1f ps" $corner {*}$arrivals \
    [expr {abs([lindex $arrivals 0] - [lindex $arrivals 1])}]]
}
