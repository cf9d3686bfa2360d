# core clock skew
# The block's skew runs from the loop processor's gated tree, whose registers come earliest, to the register tree's
# latest branch and the SRAM that the tree step clocked latest. The gated tree takes a delay buffer ahead of its gate,
# judged on the release's extracted parasitics before any edit. The register tree's own nets are left as routed,
# since the router takes a net whose pins change as a new one.
read_spef $::env(ECO_START_SPEF)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# registers and SRAM clock pins below a clock buffer or gate
proc tree_sinks {inst} {
  set sinks {}
  set output [$inst findITerm Y]
  if {$output == "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return $sinks
  }
  foreach iterm [net_loads [$output getNet]] {
    set load [$iterm getInst]
    if {[$load findITerm Y] == "NULL" && [$load findITerm GCLK] == "NULL"} {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    } else {
      set sinks [concat $sinks [tree_sinks $load]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc register_pins {sinks} {
  lmap sink $sinks {expr {[string match */CLK $sink] ? $sink : [continue]}}
}

# the register tree's root drives the most SRAM feeds, as the tree step hangs them
set feed_counts {}
foreach inst [$block getInsts] {
  if {[string match core_memory_clock* [$inst getName]] || [string match core_memory_delay* [$inst getName]]} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && ![string match core_memory_* [$driver getName]]} {
      dict incr feed_counts [$driver getName]
    }
  }
}
set tree_root ""
dict for {name count} $feed_counts {
  if {$tree_root eq "" || $count > [dict get $feed_counts $tree_root]} {
    set tree_root $name
  }
}
set tree_root [$block findInst $tree_root]
set register_mean [mean_arrival [register_pins [tree_sinks $tree_root]]]
puts [format "core skew: register tree under %s, mean register %.1f ps" [$tree_root getName] $register_mean]

# SRAM clocks against the mean register, for the record; the tree step aimed each at its lead before the mean
foreach inst [$block getInsts] {
  if {![string match core_memory_clock* [$inst getName]]} {
    continue
  }
  set memory_pins [tree_sinks $inst]
  set arrival [mean_arrival $memory_pins]
  puts [format "core skew: %s at %.1f ps, %+.1f ps from the mean register" [join $memory_pins] $arrival \
    [expr {$arrival - $register_mean}]]
}

# gated trees that come early
# Each clock gate on the core clock takes a feed buffer of its own from the trunk. A gated tree whose registers
# come earlier than the register tree's by more than a delay buffer takes one delay buffer between its feed and the
# gate, about 25 ps at SS and 15 ps at FF. One is the most that the hold of the paths into the loop processor's
# registers allows (21.9 ps at FF in release 1.2).
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set early_gates {}
foreach inst [$block getInsts] {
  if {![string match core_gate_feed* [$inst getName]]} {
    continue
  }
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set gate [$iterm getInst]
    set gate_registers [register_pins [tree_sinks $gate]]
    if {[llength $gate_registers] == 0} {
      continue
    }
    set gated_mean [mean_arrival $gate_registers]
    puts [format "core skew: gate %s, %d registers, mean %.1f ps, %+.1f ps from the register tree" \
      [$gate getName] [llength $gate_registers] $gated_mean [expr {$gated_mean - $register_mean}]]
    if {$gated_mean < $register_mean - 25.0} {
      lappend early_gates $iterm
    }
  }
}

# edits
# The tree's cells and nets are held from the repairs, so the hold is lifted for each edit and set again after it.
proc hold_of {objects} {
  set held {}
  foreach object $objects {
    lappend held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  return $held
}

proc restore_hold {held} {
  foreach {object dont_touch} $held {
    $object setDoNotTouch $dont_touch
  }
}

foreach gate_clock $early_gates {
  set gate [$gate_clock getInst]
  set feed_net [$gate_clock getNet]
  set held [hold_of [list $feed_net $gate]]
  set name "core_gate_delay_[string map {. _ \[ _ \] _} [$gate getName]]"
  set buffer [odb::dbInst_create $block $delay_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  $buffer_net setSigType CLOCK
  $gate_clock disconnect
  $gate_clock connect $buffer_net
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $buffer_net
  touch $feed_net
  touch $buffer_net
  restore_hold $held
  $buffer_net setDoNotTouch [$feed_net isDoNotTouch]
  $buffer setDoNotTouch 1
  lassign [$gate getLocation] gate_x gate_y
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  dict set new_insts [$buffer getName] $buffer
  puts "core skew: [$buffer getName] ([$delay_master getName]) between [[net_driver $feed_net] getName] and\
    [$gate getName]"
}
