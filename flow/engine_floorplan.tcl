source flow/read_kit.tcl
source flow/scan_cells.tcl

set out $::env(OUT_DIR)
read_verilog $out/synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the outline frozen at RTL freeze, which 58% of the cell area after the scan swap sized then
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: cell area %.1f um2 after scan, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# pins on the pin edge, north to south by interface, bits in ascending order
# the clock pin sits near the middle of the edge, where the top's tree arrives
set pin_groups {
    {ring_rst_n ring_clk ring_in_valid ring_in_data ring_out_valid ring_out_data}
    {replay_valid replay_data}
    {core_clk core_rst_n}
    {load_valid load_addr load_data}
    {store_valid store_addr store_data}
    {test_mode scan_en scan_in scan_out}
}
set group_gap 4
set pin_layer $::env(PIN_LAYER)
set track_pitch 0.048
set track_offset 0.012

set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend ports $base [list $index $name]
    } else {
        dict lappend ports $name [list -1 $name]
    }
}
set ordered {}
foreach group $pin_groups {
    set members {}
    foreach port $group {
        if {![dict exists $ports $port]} {
            error "floorplan: no port $port"
        }
        foreach bit [lsort -integer -index 0 [dict get $ports $port]] {
            lappend members [lindex $bit 1]
        }
    }
    lappend ordered $members
}
set pin_count [llength [$block getBTerms]]
set placed_count [llength [concat {*}$ordered]]
if {$placed_count != $pin_count} {
    error "floorplan: $placed_count of $pin_count ports are in the pin groups"
}

set slots [expr {$pin_count + $group_gap * ([llength $ordered] - 1)}]
set pitch_tracks [expr {int(floor(($core_height - 2.0) / $slots / $track_pitch))}]
if {$pitch_tracks < 2} {
    error "floorplan: the pin edge is too short for $pin_count pins"
}
set pitch [expr {$pitch_tracks * $track_pitch}]
set span [expr {($slots - 1) * $pitch}]
set start_track [expr {int(round(($die_height / 2.0 + $span / 2.0 - $track_offset) / $track_pitch))}]
set y [expr {$track_offset + $start_track * $track_pitch}]
set edge_x [expr {$::env(PIN_EDGE) eq "east" ? $die_width : 0.0}]
foreach group $ordered {
    foreach name $group {
        place_pin -pin_name $name -layer $pin_layer -location [list $edge_x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    set y [expr {$y - $group_gap * $pitch}]
}
write_db $out/steps/2_1_floorplan.odb

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
write_db $out/steps/2_2_tapcell.odb

# power grid
source flow/engine_pdn.tcl
write_db $out/steps/2_3_pdn.odb

# scan flops
source flow/scan_swap.tcl
global_connect
write_db $out/steps/2_4_scan_swap.odb

report_design_area
write_db $out/floorplan.odb
