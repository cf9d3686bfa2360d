set figures [open $::env(OUT_FILE) w]

# early and late latency of every register and macro clock pin of a clock, at its active edge, and
# whether the pin is a macro's
proc sink_latencies {clock_name} {
  set clock [get_clocks $clock_name]
  set edge_times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set falling {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set edge [expr {[dict exists $falling $name] ? "v" : "^"}]
    set edge_time [lindex $edge_times [expr {$edge eq "v"}]]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock_name $edge) "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "r %s f %s" rise fall] != 2} {
      error "no $clock_name arrival at $name"
    }
    set times [expr {[string match "---*" $rise] ? $fall : $rise}]
    if {[scan $times %f:%f early late] != 2} {
      error "unread $clock_name arrival '$times' at $name"
    }
    set instance [$pin instance]
    dict set latencies $name [list [expr {$early - $edge_time}] [expr {$late - $edge_time}] \
      [expr {[get_property $instance is_macro] || [get_property $instance is_memory]}]]
  }
  if {![dict size $latencies]} {
    error "$clock_name reaches no register"
  }
  return $latencies
}

# the least and the greatest latency midway between early and late, where the symmetric derates cancel,
# and the spread from the earliest early to the latest late latency
proc extremes {latencies} {
  set middle [dict map {name times} $latencies { expr {([lindex $times 0] + [lindex $times 1]) / 2.0} }]
  set sorted [lsort -real -stride 2 -index 1 $middle]
  set early [tcl::mathfunc::min {*}[lmap times [dict values $latencies] { lindex $times 0 }]]
  set late [tcl::mathfunc::max {*}[lmap times [dict values $latencies] { lindex $times 1 }]]
  return [list {*}[lrange $sorted 0 1] {*}[lrange $sorted end-1 end] $early $late]
}

if {$::env(TARGET_PART) eq "clock"} {
  source [file join [file dirname [info script]] read_timing.tcl]
  puts $figures "copies [llength $partitions]"
  puts $figures "unannotated_drivers $unannotated"

  # core clock skew over registers and SRAMs, the partitions' registers included
  set core [sink_latencies $::env(CORE_CLOCK)]
  lassign [extremes $core] first_pin first second_pin last early late
  puts $figures "core_sinks [dict size $core]"
  puts $figures [format "skew_ps %.2f %s %.2f %s %.2f" [expr {$last - $first}] $first_pin $first $second_pin $last]
  puts $figures [format "skew_derated_ps %.2f %.2f %.2f" [expr {$late - $early}] $early $late]
  set registers [dict filter $core script {name times} { expr {![lindex $times 2]} }]
  lassign [extremes $registers] first_pin first second_pin last
  puts $figures [format "skew_registers_ps %.2f %s %.2f %s %.2f" [expr {$last - $first}] $first_pin $first \
    $second_pin $last]

  # insertion from the PLL pin of the mode, to its own registers and through the core clock
  if {$::env(PLL_CLOCK) ne ""} {
    puts $figures "pll_clock $::env(PLL_CLOCK)"
    set reached [dict merge $core [sink_latencies $::env(PLL_CLOCK)]]
    lassign [extremes $reached] first_pin first last_pin last early late
    puts $figures [format "insertion_ps %.2f %s %.2f %s" $last $last_pin $first $first_pin]
    puts $figures [format "insertion_late_ps %.2f" $late]
  } else {
    lassign [extremes $core] first_pin first last_pin last
    puts $figures [format "latency_ps %.2f %s %.2f %s" $last $last_pin $first $first_pin]
  }

  # clock to pin of the PPS strobe, late and early
  if {$::env(PPS_PORT) ne ""} {
    foreach side {max min} name {late early} {
      set path_end [lindex [find_timing_paths -path_delay $side -to [get_ports $::env(PPS_PORT)]] 0]
      if {$path_end eq ""} {
        error "no $side path to $::env(PPS_PORT)"
      }
      puts $figures [format "pps_%s_ps %.2f %s" $name [sta::time_sta_ui [$path_end data_arrival_time]] \
        [get_full_name [$path_end startpoint]]]
    }
  }
} else {
  if {[info exists ::env(LAYOUT_DEF)]} {
    foreach lef $::env(LAYOUT_LEFS) {
      read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
  } else {
    read_db $::env(LAYOUT_ODB)
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts $figures [format "die_um %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

  # cells by master, with the macros' outlines
  set counts {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {[$master getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$halo ne "NULL"} {
        set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
      lappend obstacles $outline
      puts $figures [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]]
    }
  }
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    puts $figures [format "master %s %s %d %.5f" $name [$master getType] $count \
      [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]]
  }

  # area free for cells: the rows, less the macros, their halos and hard placement blockages
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows_area 0.0
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set covered {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend covered [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]
      }
    }
    set blocked 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span start end
      set start [expr {max($start, $reach)}]
      if {$end > $start} {
        incr blocked [expr {$end - $start}]
        set reach $end
      }
    }
    set rows_area [expr {$rows_area + double([$box xMax] - [$box xMin]) * $height}]
    set free_area [expr {$free_area + double([$box xMax] - [$box xMin] - $blocked) * $height}]
  }
  set core [$block getCoreArea]
  puts $figures [format "core_um2 %.3f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
  puts $figures [format "rows_um2 %.3f" [expr {$rows_area / $dbu / $dbu}]]
  puts $figures [format "free_um2 %.3f" [expr {$free_area / $dbu / $dbu}]]

  # cells and wires in the keep-out, centered on the south edge
  if {$::env(KEEPOUT_UM) ne ""} {
    lassign $::env(KEEPOUT_UM) width height
    set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set keepout [list [expr {round($center - $width * $dbu / 2)}] [$die yMin] \
      [expr {round($center + $width * $dbu / 2)}] [expr {[$die yMin] + round($height * $dbu)}]]
    lassign $keepout kx1 ky1 kx2 ky2
    puts $figures [format "keepout_um %.3f %.3f %.3f %.3f" {*}[lmap value $keepout { expr {$value / $dbu} }]]
    set intruders 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $kx2 && [$box xMax] > $kx1 && [$box yMin] < $ky2 && [$box yMax] > $ky1} {
        if {[incr intruders] <= 10} {
          puts $figures "keepout_cell [$inst getName] [[$inst getMaster] getName]"
        }
      }
    }
    puts $figures "keepout_cells $intruders"
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set wired 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr wired
      set box [$wire getBBox]
      if {[$box xMax] <= $kx1 || [$box xMin] >= $kx2 || [$box yMax] <= $ky1 || [$box yMin] >= $ky2} {
        continue
      }
      set layers {}
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape xMin] < $kx2 && [$shape xMax] > $kx1 && [$shape yMin] < $ky2 && [$shape yMax] > $ky1} {
          dict incr layers [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        }
      }
      if {[dict size $layers]} {
        set ports [lmap term [$net getBTerms] { $term getName }]
        set count [tcl::mathop::+ {*}[dict values $layers]]
        puts $figures [format "keepout_wire %s %s %s %d %s" [$net getName] [$net getSigType] \
          [join [dict keys $layers] ,] $count [expr {[llength $ports] ? [join $ports ,] : "-"}]]
      }
    }
    puts $figures "wired_nets $wired"
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        set count 0
        foreach box [$swire getWires] {
          if {[$box xMin] < $kx2 && [$box xMax] > $kx1 && [$box yMin] < $ky2 && [$box yMax] > $ky1} {
            incr count
          }
        }
        if {$count} {
          puts $figures "keepout_supply [$net getName] $count"
        }
      }
    }
  }
}

puts $figures "complete"
close $figures
