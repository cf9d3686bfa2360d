set scripts [file dirname [info script]]
source $scripts/top_libraries.tcl
source $scripts/scan_cells.tcl
read_verilog $::env(TOP_NETLIST)
link_design mica_bb

# scan flops first, so that the outline counts them
source $scripts/scan_swap.tcl

set block [ord::get_db_block]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# macros stand on a 2.16 um grid in y, where rows and M4 tracks meet, so that their M4 pins lie on
# tracks; in x on 0.432 um, where sites and M5 tracks meet.
set macro_grid_x 0.432
set macro_grid_y 2.16

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# blocks by master
set engines {}
set memory_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "corr_engine"} {
    lappend engines [$inst getName]
    set engine_master $master
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set engines [lsort -dictionary $engines]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]

# the engine's own cells count toward the outline, not its abstract, so the top is
# sized at 52% of standard cells and SRAMs taken flat. An engine holds cells for its own
# utilization of its outline.
set engine_cell_area [expr {$::env(ENGINE_UTILIZATION) / 100.0 * $engine_width * $engine_height}]
set utilization 0.52
set aspect 1.3
set flat_area [expr {$cell_area + [llength $engines] * $engine_cell_area + $memory_area}]
set area_height [expr {sqrt($flat_area / $utilization / $aspect)}]

# engine columns
set core_margin 1.08
set channel_least 5.0
set channel_most 12.0
set column_bottom [snap_up $core_margin $macro_grid_y]
set engine_pitch [snap_up [expr {$engine_height + $channel_least}] $macro_grid_y]
set column_height [expr {3 * $engine_pitch + $engine_height}]

# synthesizer keep-out, 35 um tall on the south edge
set keepout_y1 0.0
set keepout_y2 [snap_up 35.0 $row_height]

# SRAM columns
# their heights bound the die too. They are planned once on a die of the area's aspect, which fixes
# their rows, and again on the final die, whose keep-out may move the east column.
set core_x1 $core_margin
set spine_x1 [expr {$core_x1 + $engine_width}]
set spine_x2 [expr {$aspect * $area_height - $core_margin - $engine_width}]
set keepout_x2 [expr {$aspect * $area_height / 2 + 20.0}]
source $scripts/top_macros.tcl

set least_height [expr {max($area_height, $column_bottom + $column_height, $macro_top) + $core_margin}]
set die_height [snap_up $least_height $macro_grid_y]
if {$die_height - $core_margin > $column_bottom + $column_height} {
  set engine_pitch [snap_down [expr {($die_height - $core_margin - $column_bottom - $engine_height) / 3}] $macro_grid_y]
  set engine_pitch [expr {min($engine_pitch, [snap_down [expr {$engine_height + $channel_most}] $macro_grid_y])}]
  set column_height [expr {3 * $engine_pitch + $engine_height}]
}
# the width is an odd multiple of 0.216 um, so that the die's center line lies on an M5 track
# and mirrors the placement sites onto each other.
set die_width [expr {0.216 + [snap_up [expr {$aspect * $die_height - 0.216}] 0.864]}]
set channel [expr {$engine_pitch - $engine_height}]
puts [format "outline: flat cell and SRAM area %.0f um2, %.1f um tall at 52%%, engine column %.2f um, SRAM columns %.2f um" \
  $flat_area $area_height [expr {$column_bottom + $column_height}] $macro_top]
puts [format "outline: die %.3f x %.3f um (%.4f:1), engine channels %.2f um, flat utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $channel [expr {100 * $flat_area / ($die_width * $die_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set axis [expr {$die_width / 2}]
set keepout_x1 [snap_down [expr {$axis - 20.0}] $site_width]
set keepout_x2 [snap_up [expr {$axis + 20.0}] $site_width]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
set core_x2 [expr {$die_width - $core_margin}]
set core_y2 [expr {$die_height - $core_margin}]
set spine_x2 [expr {$core_x2 - $engine_width}]

# engines, two columns against the west and east edges
# west engines stand as drawn and east engines mirrored, so every pin edge faces the spine.
foreach engine $engines {
  regexp {(\d+)$} $engine -> index
  if {$index < 4} {
    set y [expr {$column_bottom + (3 - $index) * $engine_pitch}]
    place_macro -macro_name $engine -location [list $core_x1 $y] -orientation R0
  } else {
    set y [expr {$column_bottom + ($index - 4) * $engine_pitch}]
    place_macro -macro_name $engine -location [list $spine_x2 $y] -orientation MY
  }
}

# SRAMs
source $scripts/top_macros.tcl
foreach place $macro_plan {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach {column top} [list west $west_top center $center_top east $east_top] {
  if {$top > $core_y2} {
    error "macro column $column ends at $top um, above the core at $core_y2 um"
  }
}
if {$west_x + $code_width > $keepout_x1} {
  error "the west macro column reaches the keep-out"
}

source $scripts/top_keepout.tcl

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

source $scripts/top_pins.tcl
source $scripts/top_clock_entry.tcl

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
