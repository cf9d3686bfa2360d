proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
  }
}

set pin_block [ord::get_db_block]
set engine_boxes [dict create]
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_engine"} {
    dict set engine_boxes [$inst getName] [box_microns [$inst getBBox]]
  }
}
set engine_names [lsort -dictionary [dict keys $engine_boxes]]
foreach blockage [$pin_block getBlockages] {
  if {![$blockage isSoft]} {
    lassign [box_microns [$blockage getBBox]] pin_keepout_x1 pin_keepout_y1 pin_keepout_x2 pin_keepout_y2
  }
}
set pin_spine_x1 [lindex [dict get $engine_boxes [lindex $engine_names 0]] 2]
set pin_spine_x2 [lindex [dict get $engine_boxes [lindex $engine_names 4]] 0]

# converter, west, in the middle channel of the west column
set upper [dict get $engine_boxes [lindex $engine_names 1]]
set lower [dict get $engine_boxes [lindex $engine_names 2]]
set_io_pin_constraint -region left:[lindex $lower 3]-[lindex $upper 1] \
  -pin_names [concat adc_clk [bus adc_data 0 15]]

# time outputs, east, in the middle channel of the east column
set lower [dict get $engine_boxes [lindex $engine_names 5]]
set upper [dict get $engine_boxes [lindex $engine_names 6]]
set_io_pin_constraint -region right:[lindex $lower 3]-[lindex $upper 1] \
  -pin_names [concat pps_out [bus time_out 0 63]]

# ring, north, over the spine
set_io_pin_constraint -region top:[expr {$pin_spine_x1 + 10}]-[expr {$pin_spine_x2 - 10}] \
  -pin_names [concat ring_clk ring_in_valid ring_out_valid [bus ring_in_data 0 15] [bus ring_out_data 0 15]]

# resets and test, south, either side of the keep-out
# the top's chains and engines 0 to 3 sit west of the keep-out, engines 4 to 7 east of it.
set_io_pin_constraint -region bottom:[expr {$pin_spine_x1 + 2}]-[expr {$pin_keepout_x1 - 2}] \
  -pin_names [concat core_rst_n adc_rst_n ring_rst_n [bus scan_in 0 19] [bus scan_out 0 19]]
set_io_pin_constraint -region bottom:[expr {$pin_keepout_x2 + 2}]-[expr {$pin_spine_x2 - 2}] \
  -pin_names [concat scan_clk test_mode scan_en [bus scan_in 20 35] [bus scan_out 20 35]]

# the east time bus has 65 pins in one channel, so pins on the west and east edges use M4 and M6.
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
