proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp "^${pattern}\[./\]u_macro\$" $plain]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Stacks rows of macros upward from y on the macro grid, each row a list of name, orientation and x,
# adds them to the plan and returns the top of the stack.
# Rows never abut: a pin at the end of an SRAM's pin edge is reached on a track that runs into the
# obstruction of a macro standing right on top of it.
set stack_gap 0.2
proc stack_rows {rows y} {
  set first 1
  foreach row $rows {
    if {!$first} {
      set y [expr {$y + $::stack_gap}]
    }
    set first 0
    set y [snap_up $y $::macro_grid_y]
    set height 0.0
    foreach {name orientation x} $row {
      lappend ::macro_plan [list $name $x $y $orientation]
      set height [expr {max($height, [lindex [master_size $name] 1])}]
    }
    set y [expr {$y + $height}]
  }
  return $y
}

set chunk_rams [instances_matching {u_chunk_ram\d+}]
set context_rams [instances_matching {u_context_ram\d+}]
set code_rams [instances_matching {u_code_ram\d+}]
# The sum memories stand one per tap, as u_sum_ramN or as u_sum_ram in generate block g_sum[N].
set sum_rams [instances_matching {(u_sum_ram\d+|g_sum\[\d+\]\.u_sum_ram)}]
set history_ram [instances_matching {u_history_ram}]

# spine columns
# SRAM pins are on the left edge, so each pin edge keeps at least 10 um of logic in front of it
# and macros meet only at their plain edges. Sums stand back to back in pairs where a column has
# room for a pair.
set pin_space 10.5
set engine_strip 15.0
set trunk_strip 15.0
lassign [master_size [lindex $code_rams 0]] code_width
lassign [master_size [lindex $sum_rams 0]] sum_width
lassign [master_size [lindex $chunk_rams 0]] chunk_width
lassign [master_size [lindex $history_ram 0]] history_width
set pair_width [expr {2 * $sum_width}]
set west_x [snap_up [expr {$spine_x1 + $engine_strip}] $macro_grid_x]
set center_x [snap_up [expr {$west_x + max($code_width, $pair_width) + $pin_space}] $macro_grid_x]
set east_x [snap_up [expr {$center_x + 2 * $chunk_width + $trunk_strip}] $macro_grid_x]
set column_y [snap_up $core_margin $macro_grid_y]
set macro_plan {}

# Returns rows of sums, back to back in pairs from x.
proc sum_pairs {sums x width} {
  set rows {}
  foreach {left right} $sums {
    set row [list $left R0 $x]
    if {$right ne ""} {
      lappend row $right MY [expr {$x + $width}]
    }
    lappend rows $row
  }
  return $rows
}

# The spine holds four macro columns where it is wide enough for the history to stand alone east
# of a column of codes and sums, else three, with the history back to back with a stack of sums.
# The first plan decides, so that both plans agree.
set history_alone_x [snap_up [expr {$east_x + max($code_width, $pair_width) + $pin_space}] $macro_grid_x]
if {![info exists four_columns]} {
  set four_columns [expr {$history_alone_x + $history_width + $engine_strip <= $spine_x2}]
}

# west column: two codes, then two sums back to back
set rows {}
foreach code [lrange $code_rams 0 1] {
  lappend rows [list $code R0 $west_x]
}
set west_top [stack_rows [concat $rows [sum_pairs [lrange $sum_rams 0 1] $west_x $sum_width]] $column_y]

if {$four_columns} {
  # east column: the third code, then the sums but the last back to back
  set rows {}
  foreach code [lrange $code_rams 2 end] {
    lappend rows [list $code R0 $east_x]
  }
  set east_rows [concat $rows [sum_pairs [lrange $sum_rams 2 end-1] $east_x $sum_width]]
  set east_y [expr {$keepout_y2 + 4.0}]
  set center_sums [lrange $sum_rams end end]
  set history_x [expr {max($history_alone_x, [snap_up [expr {$keepout_x2 + 2.0}] $macro_grid_x])}]
} else {
  # east column: sums stacked back to back with the history, then the third code
  set history_x [snap_up [expr {max($east_x + $sum_width, $keepout_x2 + 2.0)}] $macro_grid_x]
  set rows {}
  foreach sum [lrange $sum_rams 2 4] {
    lappend rows [list $sum R0 $east_x]
  }
  set sums_top [stack_rows $rows [expr {$keepout_y2 + 4.0}]]
  set east_rows {}
  foreach code [lrange $code_rams 2 end] {
    lappend east_rows [list $code MY $east_x]
  }
  set center_sums [lrange $sum_rams 5 end]
}
set history_top [stack_rows [list [list $history_ram MY $history_x]] $column_y]
if {$four_columns} {
  set east_top [stack_rows $east_rows $east_y]
} else {
  set east_top [stack_rows $east_rows [expr {max($history_top, $sums_top)}]]
}

# center column: chunk buffers back to back, then contexts and the sums left over
# It starts high enough above the keep-out to leave room for the glitch-free mux and the clock entry.
set rows {}
foreach {left right} $chunk_rams {
  lappend rows [list $left R0 $center_x $right MY [expr {$center_x + $chunk_width}]]
}
foreach memory [concat $context_rams $center_sums] {
  lappend rows [list $memory R0 $center_x]
}
set center_top [stack_rows $rows [expr {$keepout_y2 + 10.0}]]
set macro_top [expr {max($west_top, $center_top, $east_top, $history_top)}]
