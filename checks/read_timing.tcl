set_thread_count $::env(THREADS)
source $::env(TIMER_SETTINGS)

# one corner, and the SRAMs' typical view, which both corners take
foreach lib [concat $::env(CORNER_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}

# the partition stays a module, so that each copy takes its own parasitics
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)

read_spef $::env(SPEF)
set partitions {}
if {$::env(PARTITION) ne ""} {
  set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)"]
  if {![llength $partitions]} {
    error "no copy of $::env(PARTITION) in $::env(DESIGN)"
  }
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# the port budgets take the mean arrival of the extracted tree, and the level's own parasitics are
# read again after set_load
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation summary"
}
