# SRAM gates' branch
# The tree step hangs each SRAM gate's feed on the register tree where the SRAM meets its clock lead, and most of
# them climbed to the tree builder's root buffer, whose net then drives the second-level buffers with a slow edge.
# Those feeds move to a branch buffer of their own, of the root's size beside it and driven from the root's input,
# so that the root drives the second-level buffers alone again, as the tree builder balanced them.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the tree buffer that drives most SRAM feeds is the register tree's root
set feed_counts {}
foreach inst [$block getInsts] {
  if {![string match core_memory_* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && ![string match core_memory_* [$driver getName]]} {
    dict incr feed_counts [$driver getName]
  }
}
set tree_root ""
dict for {name count} $feed_counts {
  if {$tree_root eq "" || $count > [dict get $feed_counts $tree_root]} {
    set tree_root $name
  }
}
set tree_root [$block findInst $tree_root]
set root_input [[$tree_root findITerm A] getNet]
set root_output [[$tree_root findITerm Y] getNet]

# late second-level buffer
# One of the tree builder's second-level buffers is a BUFx8 far from the root, and its registers and the SRAM that
# it feeds are the block's latest sinks. It is replaced by a buffer of the root's size on the same net, which the
# legalizer places beside its old site. The branch is found on the release's extracted parasitics,
# before any edit, since placement estimates miss the detours of its routed wires.
read_spef $::env(ECO_START_SPEF)
# sinks below a tree buffer, registers and SRAM clock pins
proc tree_sinks {inst} {
  set sinks {}
  set output [$inst findITerm Y]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return $sinks
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [$load findITerm Y] == "NULL"} {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    } else {
      set sinks [concat $sinks [tree_sinks $load]]
    }
  }
  return $sinks
}

set late_buffer ""
foreach iterm [$root_output getITerms] {
  set inst [$iterm getInst]
  if {$inst == $tree_root || [string match core_memory_* [$inst getName]] || ![$iterm isInputSignal]} {
    continue
  }
  set latest 0.0
  foreach sink [tree_sinks $inst] {
    set latest [expr {max($latest, [get_property [get_pins $sink] arrival_max_rise])}]
  }
  puts [format "memory branch: %s (%s) latest sink at %.1f ps" [$inst getName] [[$inst getMaster] getName] $latest]
  if {$late_buffer eq "" || $latest > $late_arrival} {
    set late_buffer $inst
    set late_arrival $latest
  }
}

# SRAMs clocked after the mean register
# The tree step brought each SRAM's clock toward its lead of 5 ps before the mean register with delay buffers on the
# feed, and one SRAM ended far after it, where it is the block's latest sink. An SRAM clocked more than twice the lead
# after the mean register loses the delay buffer next to its feed.
set memory_lead 5.0
set register_arrivals {}
foreach sink [tree_sinks $tree_root] {
  if {![string match */CLK $sink] || [string match *u_icg/CLK $sink]} {
    continue
  }
  lappend register_arrivals [get_property [get_pins $sink] arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set late_feeds {}
foreach inst [$block getInsts] {
  if {![string match core_memory_clock* [$inst getName]]} {
    continue
  }
  set delay [net_driver [[$inst findITerm A] getNet]]
  if {$delay eq "" || ![string match core_memory_delay* [$delay getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set memory_buffer [$iterm getInst]
    }
  }
  foreach iterm [[[$memory_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set memory_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set arrival [get_property [get_pins $memory_pin] arrival_max_rise]
  puts [format "memory branch: %s at %.1f ps, mean register %.1f ps" $memory_pin $arrival $register_mean]
  if {$arrival > $register_mean + 2 * $memory_lead} {
    lappend late_feeds $inst $delay
  }
}

# the tree's nets are held from the repairs, so the hold is lifted for the edit and set again after it
set held_clock_nets [list $root_input [$root_input isDoNotTouch] $root_output [$root_output isDoNotTouch]]
$root_input setDoNotTouch 0
$root_output setDoNotTouch 0

set branch [odb::dbInst_create $block [$tree_root getMaster] core_memory_branch]
set branch_net [odb::dbNet_create $block core_memory_branch_clock]
$branch_net setSigType CLOCK
$branch_net setNonDefaultRule [$root_output getNonDefaultRule]
[$branch findITerm A] connect $root_input
[$branch findITerm Y] connect $branch_net
touch $root_input
touch $root_output
touch $branch_net

set moved 0
foreach iterm [$root_output getITerms] {
  set inst [$iterm getInst]
  if {[string match core_memory_* [$inst getName]] && [$iterm isInputSignal]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch_net
    $inst setDoNotTouch $held
    incr moved
  }
}
foreach {net held} $held_clock_nets {
  $net setDoNotTouch $held
}
$branch_net setDoNotTouch [$root_output isDoNotTouch]
$branch setDoNotTouch [$tree_root isDoNotTouch]

lassign [$tree_root getLocation] root_x root_y
$branch setLocation [expr {$root_x + [[$tree_root getMaster] getWidth]}] $root_y
$branch setPlacementStatus PLACED
dict set new_insts [$branch getName] $branch
puts "memory branch: $moved SRAM feeds moved from [$tree_root getName] to [$branch getName]\
  ([[$tree_root getMaster] getName]), [llength [$root_output getITerms]] pins left on [$root_output getName]"

# the late branch's new buffer
set late_name [$late_buffer getName]
set late_output [[$late_buffer findITerm Y] getNet]
lassign [$late_buffer getLocation] late_x late_y
set restore_nets {}
foreach net [list $root_output $late_output] {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  touch $net
  lappend restore_nets $net $held
}
$late_buffer setDoNotTouch 0
odb::dbInst_destroy $late_buffer
set replacement [odb::dbInst_create $block [$tree_root getMaster] ${late_name}_replaced]
[$replacement findITerm A] connect $root_output
[$replacement findITerm Y] connect $late_output
$replacement setLocation $late_x $late_y
$replacement setPlacementStatus PLACED
$replacement setDoNotTouch 1
dict set new_insts [$replacement getName] $replacement
foreach {net held} $restore_nets {
  $net setDoNotTouch $held
}
puts "memory branch: $late_name replaced by [$replacement getName] ([[$tree_root getMaster] getName])"

# late SRAMs' delay buffers
foreach {feed delay} $late_feeds {
  set delay_input [[$delay findITerm A] getNet]
  set delay_output [[$delay findITerm Y] getNet]
  set held [list $delay_input [$delay_input isDoNotTouch] $delay_output [$delay_output isDoNotTouch]]
  $delay_input setDoNotTouch 0
  $delay_output setDoNotTouch 0
  set feed_held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $delay setDoNotTouch 0
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $delay_input
  $feed setDoNotTouch $feed_held
  touch $delay_input
  puts "memory branch: [$feed getName] fed past [$delay getName]"
  if {[llength [$delay_output getITerms]] == 1} {
    puts "eco: removed [$delay getName] ([[$delay getMaster] getName]), which drove only the late SRAM's feed"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_output
    set held [lrange $held 0 1]
  } else {
    touch $delay_output
  }
  foreach {net dont_touch} $held {
    $net setDoNotTouch $dont_touch
  }
}
