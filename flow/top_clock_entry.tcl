# first loads of the PLL legs
# The loads of pll_hi and pll_lo stand in mirrored pairs just north of the keep-out, on either side of its axis,
# so that both legs have the same length and shape up to the glitch-free mux.
proc pll_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    lappend loads [[$iterm getInst] getName]
  }
  lsort -dictionary $loads
}

# the flop that drives a net through inverters and buffers
proc driving_flop {net} {
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[is_flip_flop $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} $master]} {
      error "[$net getName] comes from [$driver getName] ($master), not from a flip-flop"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the enable synchronizer of a clock gate: the flop that drives its enable, and the flop before it
proc enable_synchronizer {gate} {
  set last [driving_flop [[$gate findITerm ENA] getNet]]
  set first [driving_flop [[$last findITerm D] getNet]]
  list [$last getName] [$first getName]
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] < $::axis_dbu && [$box xMax] > $::axis_dbu} {
      return $row
    }
  }
  error "no row starts at [microns $y] um"
}

proc overlaps_placed {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}

# the enable synchronizers follow, so that each enable reaches its clock gate within half a source period
set hi_loads [pll_loads pll_hi]
set lo_loads [pll_loads pll_lo]
foreach gate {u_clock_reset.u_glitch_free_mux.u_hi_gate.u_icg u_clock_reset.u_glitch_free_mux.u_lo_gate.u_icg} \
  loads {hi_loads lo_loads} {
  lappend $loads {*}[enable_synchronizer [$block findInst $gate]]
}
if {[llength $hi_loads] != [llength $lo_loads]} {
  error "pll_hi has [llength $hi_loads] loads and pll_lo [llength $lo_loads]: the legs can't be mirrored"
}
lassign [database_units [list $axis [dict get $pll_x pll_hi] $row_height]] axis_dbu hi_x row_dbu
set row_y $cut_y2
set gap [expr {$axis_dbu - $hi_x}]
set mirrored [dict create R0 MY MX R180]
foreach hi $hi_loads lo $lo_loads {
  set hi_inst [$block findInst $hi]
  set lo_inst [$block findInst $lo]
  set width [[$hi_inst getMaster] getWidth]
  set lo_width [[$lo_inst getMaster] getWidth]
  while 1 {
    set row [row_at $row_y]
    set orient [$row getOrient]
    set origin [[$row getBBox] xMin]
    set pitch [$row getSpacing]
    set x1 [expr {$origin + (($axis_dbu - $gap - $width - $origin) / $pitch) * $pitch}]
    set x2 [expr {2 * $axis_dbu - $x1 - $width}]
    if {![overlaps_placed $x1 $row_y [expr {$x1 + $width}] [expr {$row_y + $row_dbu}]] &&
        ![overlaps_placed $x2 $row_y [expr {$x2 + $lo_width}] [expr {$row_y + $row_dbu}]]} {
      break
    }
    set row_y [expr {$row_y + $row_dbu}]
  }
  $hi_inst setOrient $orient
  $hi_inst setLocation $x1 $row_y
  $hi_inst setPlacementStatus FIRM
  $lo_inst setOrient [dict get $mirrored $orient]
  $lo_inst setLocation $x2 $row_y
  $lo_inst setPlacementStatus FIRM
  set row_y [expr {$row_y + 2 * $row_dbu}]
}
