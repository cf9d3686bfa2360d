proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# register clock pins below a clock net, through buffers and clock gates
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} $master] || [string match ICG* $master]} {
      set pins [concat $pins [tree_registers [output_net $inst]]]
    } elseif {[is_flip_flop $master]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The engines' registers lie behind their clock pins by the insertion that the engine's view gives at the pin's slew.
proc engine_insertion {lib_file pin slew} {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin\")" $text]
  set start [string first "max_clock_tree_path" $text $start]
  regexp {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} [string range $text $start end] -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp {index_1\s*\("([^"]*)"\)} [string range $text $table end] -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc engine_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max_rise]
    set insertion [engine_insertion $::env(ENGINE_LIB) core_clk $slew]
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise] + $insertion}]
  }
  expr {$sum / [llength $pins]}
}

# A branch that arrives early gets delay buffers at its input, one at a time, until the next would overshoot the
# latest branch.
proc pad_branch {name input measure latest wires} {
  while 1 {
    set arrival [{*}$measure]
    set pin_name [[$input getInst] getName]/[[$input getMTerm] getName]
    lassign [pin_center $input] x y
    set step [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [list $pin_name] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay]
    estimate_parasitics $wires
    set delayed [{*}$measure]
    if {$delayed - $latest > $latest - $arrival} {
      remove_buffers [list [$step getName]]
      estimate_parasitics $wires
      puts [format "branch %s: %.1f ps, latest %.1f ps" $name $arrival $latest]
      return
    }
    set input [$step findITerm A]
  }
}

# The core tree's branches leave the root at its register root, its clock gate feeds and its engine root, found
# by name, and end at the top's registers and the engines' registers.
proc balance_core_branches {{wires -placement}} {
  set branches {}
  set engine_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match core_register_root* $name]} {
      lappend branches [list core_registers [$inst findITerm A] [list mean_arrival [tree_registers [output_net $inst]]]]
    } elseif {[string match core_gate_feed* $name]} {
      lappend branches [list core_gate [$inst findITerm A] [list mean_arrival [tree_registers [output_net $inst]]]]
    } elseif {[string match core_engine_root* $name]} {
      set engine_root $inst
    } elseif {[[$inst getMaster] getName] eq "corr_engine"} {
      lappend engine_pins $name/core_clk
    }
  }
  lappend branches [list core_engines [$engine_root findITerm A] [list engine_arrival $engine_pins]]
  estimate_parasitics $wires
  set latest 0.0
  foreach branch $branches {
    set latest [expr {max($latest, [{*}[lindex $branch 2]])}]
  }
  foreach branch $branches {
    pad_branch {*}$branch $latest $wires
  }
}

# Mean arrival at the engines' registers of one clock pin in shift: the clock arrival of the hold check at one of
# the pin's inputs, and the insertion that the engine's fast view gives.
proc engine_shift_arrival {clock_pin data_pin} {
  set lib_file [lsearch -inline $::env(FAST_MACRO_LIBS) *corr_engine*]
  set sum 0.0
  set engines [get_cells -filter "ref_name == corr_engine" *]
  foreach engine $engines {
    set name [get_full_name $engine]
    set path_end [find_timing_paths -path_delay min -scenes shift_fast -to [get_pins $name/$data_pin]]
    set slew [get_property [get_pins $name/$clock_pin] slew_max_rise]
    set sum [expr {$sum + 1e12 * [$path_end target_clk_delay] + [engine_insertion $lib_file $clock_pin $slew]}]
  }
  expr {$sum / [llength $engines]}
}
