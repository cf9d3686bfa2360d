set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# slow corner of every Vt
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# timing views of the black boxes that have one
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# registers as written, never stored inverted, so the rtl and scan checks find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top

# instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat
write_netlist $out/synth.v
