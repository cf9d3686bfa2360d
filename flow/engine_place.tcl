source flow/read_kit.tcl
source flow/scan_cells.tcl

set out $::env(OUT_DIR)
read_db $out/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $out/steps/3_1_global_place.odb

# scan chains
set scan_chain_count $::env(SCAN_CHAINS)
set input_clocks {
    ring_clk {ring_rst_n ring_in_valid ring_in_data*}
    core_clk {*}
}
source flow/scan_stitch.tcl
write_db $out/steps/3_2_scan_stitch.odb

# port buffers; test_mode is under case analysis, which buffer_ports passes over
buffer_ports
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_mode_buffer -net_name test_mode_buffered

# incremental placement
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
write_db $out/steps/3_3_incremental_place.odb

# slew, capacitance and fan-out, which gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
write_db $out/steps/3_4_repair_design.odb

# reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $out/place_paths.rpt
file delete $out/place_worst_paths.rpt
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 30 -format summary >> $out/place_worst_paths.rpt
}

# scan_en tree
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set enable_pins 0
set widest 0
set levels 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr enable_pins
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
}
puts "scan_en tree: $buffers buffers in [expr {$levels - 1}] levels, at most $widest loads a net, $enable_pins SE pins"

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
