set_thread_count $::env(THREADS)

# one corner a session, as for the engine: with several loaded, every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}

set out $::env(OUT_DIR)
read_db $out/final.odb

set mode $::env(VIEW_MODE)
if {$mode eq "wide"} {
  source $::env(RC_SCRIPT)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/views/$corner.spef
}
read_spef $out/views/$corner.spef

# copies of the mode's constraints without set_driving_cell
# the parasitics are read again after the constraints' set_load
set ::clock_tree_built 1
set constraints $out/model_constraints
read_sdc $constraints/mica_bb_$mode.sdc
if {$mode ne "shift"} {
  read_sdc $constraints/mica_bb_scan_idle.sdc
}
set_propagated_clock [all_clocks]
read_spef $out/views/$corner.spef

report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name mica_bb_${mode}_$corner -cell_name mica_bb $out/mica_bb_${mode}_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
