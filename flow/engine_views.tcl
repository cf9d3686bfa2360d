set_thread_count $::env(THREADS)

# one corner a session: with several loaded, every view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}

set out $::env(OUT_DIR)
read_db $out/final.odb

source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/views/$corner.spef
read_spef $out/views/$corner.spef

# the constraints are a copy without set_driving_cell, which the model would count into every arc
# the port budgets take the mean arrival of the extracted tree, and the parasitics are read again
# after set_load
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out/views/$corner.spef

report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
