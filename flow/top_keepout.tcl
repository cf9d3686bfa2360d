proc database_units {values} {
  lmap value $values { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
}

# no cells in the keep-out
create_blockage -region $keepout

# rows are split a row height and four sites clear of the keep-out, so that no follow-pin rail
# reaches into it and none is cut by its obstructions.
lassign [database_units [list [expr {$keepout_x1 - 4 * $site_width}] $keepout_y1 \
  [expr {$keepout_x2 + 4 * $site_width}] [expr {$keepout_y2 + $row_height}]]] cut_x1 cut_y1 cut_x2 cut_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_y2 || [$box yMax] <= $cut_y1 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  set orient [$row getOrient]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($cut_x1 - $x1) / $pitch}]
  set right_x [expr {$x1 + (($cut_x2 - $x1 + $pitch - 1) / $pitch) * $pitch}]
  set right_sites [expr {($x2 - $right_x) / $pitch}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x1 $y $orient HORIZONTAL $left_sites $pitch
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $y $orient HORIZONTAL $right_sites $pitch
  }
}

# no wires in the keep-out but the two PLL legs
# each PLL pin gets a slit five M5 tracks wide through the obstructions, so the legs run straight north.
# the legs stand 62 tracks either side of the axis, apart enough to keep the two clocks from coupling.
set pll_offset [expr {62 * 0.048}]
set pll_layer M5
set slit_half 0.108
set pll_x [dict create pll_hi [expr {$axis - $pll_offset}] pll_lo [expr {$axis + $pll_offset}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set openings [list $keepout_x1]
  if {$layer eq $pll_layer} {
    foreach pin {pll_hi pll_lo} {
      lappend openings [expr {[dict get $pll_x $pin] - $slit_half}] [expr {[dict get $pll_x $pin] + $slit_half}]
    }
  }
  lappend openings $keepout_x2
  foreach {x1 x2} $openings {
    odb::dbObstruction_create $block $tech_layer {*}[database_units [list $x1 $keepout_y1 $x2 $keepout_y2]]
  }
}

# PLL clock pins under their slits
foreach pin {pll_hi pll_lo} {
  place_pin -pin_name $pin -layer $pll_layer -location [list [dict get $pll_x $pin] 0] -pin_size {0.024 0.5} \
    -force_to_die_boundary
}

# channels between macros
# soft blockages keep logic out of gaps under 10 um between macros, engines and the keep-out,
# where it would only crowd the routes into them.
set obstacles [list $keepout]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  }
}
set channel_limit 10.0
foreach first $obstacles {
  lassign $first ax1 ay1 ax2 ay2
  foreach second $obstacles {
    lassign $second bx1 by1 bx2 by2
    set gap_x [expr {$bx1 - $ax2}]
    set overlap_y1 [expr {max($ay1, $by1)}]
    set overlap_y2 [expr {min($ay2, $by2)}]
    if {$gap_x > 0 && $gap_x < $channel_limit && $overlap_y2 > $overlap_y1} {
      create_blockage -soft -region [list $ax2 $overlap_y1 $bx1 $overlap_y2]
    }
    set gap_y [expr {$by1 - $ay2}]
    set overlap_x1 [expr {max($ax1, $bx1)}]
    set overlap_x2 [expr {min($ax2, $bx2)}]
    if {$gap_y > 0 && $gap_y < $channel_limit && $overlap_x2 > $overlap_x1} {
      create_blockage -soft -region [list $overlap_x1 $ay2 $overlap_x2 $by1]
    }
  }
}
