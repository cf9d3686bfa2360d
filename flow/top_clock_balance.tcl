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
# target arrival. A net held from the repairs stays held across the edit, and so do the buffers put on it.
proc pad_branch {name input measure target wires} {
  while 1 {
    set arrival [{*}$measure]
    set pin_name [[$input getInst] getName]/[[$input getMTerm] getName]
    lassign [pin_center $input] x y
    set net [$input getNet]
    set load [$input getInst]
    set held [$net isDoNotTouch]
    set load_held [$load isDoNotTouch]
    $net setDoNotTouch 0
    $load setDoNotTouch 0
    set step [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [list $pin_name] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay]
    estimate_parasitics $wires
    set delayed [{*}$measure]
    if {$delayed - $target > $target - $arrival} {
      remove_buffers [list [$step getName]]
      [$input getNet] setDoNotTouch $held
      $load setDoNotTouch $load_held
      estimate_parasitics $wires
      puts [format "branch %s: %.1f ps, target %.1f ps" $name $arrival $target]
      return
    }
    foreach object [list $net [output_net $step] $step] {
      $object setDoNotTouch $held
    }
    $load setDoNotTouch $load_held
    set input [$step findITerm A]
  }
}

# The core tree's branches leave the root at its register root, its clock gate feeds and its engine root, found
# by name, and end at the top's registers and the engines' registers. Each is printed against the register tree
# before and after, so that the log shows every gate's branch. An early branch of the kinds padded is padded to
# within allowance ps of the latest one.
proc core_branches {} {
  set branches {}
  set engine_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match core_register_root* $name]} {
      set branches [linsert $branches 0 [list core_registers registers [$inst findITerm A] \
        [list mean_arrival [tree_registers [output_net $inst]]]]]
    } elseif {[string match core_gate_feed* $name]} {
      set gate [lindex [tree_gates [output_net $inst]] 0]
      lappend branches [list core_gate [$gate getName] [$inst findITerm A] \
        [list mean_arrival [tree_registers [output_net $inst]]]]
    } elseif {[string match core_engine_root* $name]} {
      set engine_root $inst
    } elseif {[[$inst getMaster] getName] eq "corr_engine"} {
      lappend engine_pins $name/core_clk
    }
  }
  lappend branches [list core_engines engines [$engine_root findITerm A] [list engine_arrival $engine_pins]]
  return $branches
}

proc report_core_branches {branches when} {
  set register_mean [{*}[lindex $branches 0 3]]
  foreach branch $branches {
    set arrival [{*}[lindex $branch 3]]
    puts [format "core branch %s %s: %.1f ps, %+.1f ps from the register tree" $when [lindex $branch 1] $arrival \
      [expr {$arrival - $register_mean}]]
  }
}

proc balance_core_branches {{wires -placement} {allowance 0.0} {padded {core_registers core_gate core_engines}}} {
  estimate_parasitics $wires
  set branches [core_branches]
  report_core_branches $branches before
  set latest 0.0
  foreach branch $branches {
    set latest [expr {max($latest, [{*}[lindex $branch 3]])}]
  }
  foreach branch $branches {
    lassign $branch name label input measure
    if {$name in $padded} {
      pad_branch $name $input $measure [expr {$latest - $allowance}] $wires
    }
  }
  report_core_branches [core_branches] after
}

# clock gates below a clock net, through buffers
proc tree_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[regexp {^BUF} $master]} {
      set gates [concat $gates [tree_gates [output_net $inst]]]
    }
  }
  return $gates
}

# An SRAM that comes more than memory_lead ps before the mean register gets delay buffers ahead of its own buffer
# on the register tree. One that comes later is only reported, since its feed is fixed by then.
proc balance_memory_branches {memory_lead wires} {
  set block [ord::get_db_block]
  set register_mean ""
  foreach inst [$block getInsts] {
    if {[string match core_register_root* [$inst getName]]} {
      set register_mean [mean_arrival [tree_registers [output_net $inst]]]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match core_memory_clock* [$inst getName]]} {
      continue
    }
    set gate [lindex [tree_gates [output_net $inst]] 0]
    foreach load [[output_net $gate] getITerms] {
      if {[$load isInputSignal]} {
        set buffer [$load getInst]
      }
    }
    set pins {}
    foreach load [[output_net $buffer] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    pad_branch core_memory [$inst findITerm A] [list mean_arrival $pins] [expr {$register_mean - $memory_lead}] $wires
    puts [format "%s: %+.1f ps from the mean register" [join $pins] [expr {[mean_arrival $pins] - $register_mean}]]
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
