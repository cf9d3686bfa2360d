source flow/top_corners.tcl
source flow/scan_cells.tcl

set out $::env(OUT_DIR)
read_db $::env(ECO_START)
source flow/top_modes.tcl
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix "eco_$::env(ECO)_"

# the resynthesized cones, as the cone step listed them
set eco_registers {}
set eco_boundaries {}
set eco_gates {}
proc eco_register {name inst_name master d_net} {
  dict set ::eco_registers $name [list $inst_name $master $d_net]
}
proc eco_boundary {net args} {
  dict set ::eco_boundaries $net $args
}
proc eco_gate {name master pins} {
  dict set ::eco_gates $name [list $master $pins]
}
source $::env(ECO_CONES)

# register names without the escapes and the suffix that synthesis adds
proc register_name {inst_name} {
  regsub {\$.*$} [string map {\\ {}} $inst_name] {} name
  return $name
}

set release_cells {}
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_flip_flop [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the release's fan-in cone of a register, ending where the resynthesized one ends
proc old_cone {register} {
  set cone {}
  set pending [list [[$register findITerm D] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set iterm [driver_iterm $net]
    if {$iterm == ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flip_flop [$master getName]] || [$master isBlock]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return $cone
}

global_route -start_incremental

# nets whose pins change keep no wire, so that the router connects them again
set touched_nets {}
proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# old cones of the registers that stay, before their inputs are cut
set old_gates {}
set new_registers {}
dict for {name entry} $eco_registers {
  if {[dict exists $registers $name]} {
    set old_gates [dict merge $old_gates [old_cone [dict get $registers $name]]]
  } else {
    dict set new_registers $name $entry
  }
}
puts "eco: [dict size $eco_registers] registers change, [dict size $new_registers] of them new;\
  their old cones hold [dict size $old_gates] cells"

# new registers take the scan twin of the resynthesized flop, the clock leaf and scan enable of a register of
# the same tree beside it, and enter its chain just ahead of it
set neighbour_of [dict create {*}$::env(ECO_NEIGHBOURS)]
set new_insts {}
dict for {name entry} $new_registers {
  lassign $entry inst_name master d_net
  set twin [scan_twin $master]
  if {$twin == ""} {
    error "register $name: $master has no scan twin"
  }
  set neighbour [dict get $registers [dict get $neighbour_of $name]]
  set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
  dict set registers $name $inst
  dict set new_insts $inst_name $inst
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set chain_net [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  set output_net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _ . _} $name]_QN"]
  [$inst findITerm QN] connect $output_net
  [$neighbour findITerm SI] connect $output_net
  touch $output_net
  puts "eco: new register $inst_name ($twin) clocked by [[$inst findITerm CLK] getNet] ahead of\
    [$neighbour getName] in its chain"
}

# nets of the resynthesized cones: boundaries map to the release's nets by register, macro or port name
set net_map {}
dict for {net boundary} $eco_boundaries {
  lassign $boundary kind owner pin
  if {$kind == "port"} {
    # an input port drives only its buffer in the layout, so the cone takes the buffer's output
    set release_net [[$block findBTerm $owner] getNet]
    set loads [$release_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      set release_net [[driver_iterm_of [[lindex $loads 0] getInst]] getNet]
    }
    dict set net_map $net $release_net
    touch $release_net
    continue
  }
  if {$kind == "register"} {
    set inst [dict get $registers $owner]
  } else {
    set inst [$block findInst $owner]
  }
  if {$inst == "NULL" || $inst == ""} {
    error "eco: cone input $net comes from $owner, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  set release_net [$iterm getNet]
  if {$release_net == "NULL"} {
    set release_net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _ . _ / _} $owner]_$pin"]
    $iterm connect $release_net
  }
  dict set net_map $net $release_net
  touch $release_net
}

# the cones' gates, under new names
dict for {name entry} $eco_gates {
  lassign $entry master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}[string trim $name _]"]
  dict set new_insts [$inst getName] $inst
  foreach {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block "${prefix}net[string trim $net _]"]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
    touch [dict get $net_map $net]
  }
}

# the changed registers take their new cones
dict for {name entry} $eco_registers {
  lassign $entry inst_name master d_net
  set d_pin [[dict get $registers $name] findITerm D]
  touch [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [dict get $net_map $d_net]
}

# the old cells that now drive nothing go, and the nets that only they drove
set removed {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_gates {
    if {[dict exists $removed $name]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
    puts "eco: removed [$inst getName] ([[$inst getMaster] getName]), which drove only the old cone"
    dict set removed $name 1
    odb::dbInst_destroy $inst
    set swept 1
  }
}
foreach {name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [dict size $new_insts] cells added, [dict size $removed] removed"

# new cells start at the middle of what they connect to, then the placer makes them legal with every other cell held
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst != $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
dict for {name inst} $new_insts {
  if {![$inst isPlaced]} {
    error "eco: $name connects to no placed cell"
  }
}

# a change to the clock tree that the ECO makes with the cones, placed by its own script
if {$::env(ECO_CLOCK_SCRIPT) ne ""} {
  source $::env(ECO_CLOCK_SCRIPT)
}
global_connect

# every cell of the release is held where it is and left as it is, and so is every net that the edits did not
# touch; the placer and the repairs work only on new cells and on nets that gained a new pin
proc route_touched {} {
  foreach {name inst} [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net == "NULL"} {
      dict unset ::touched_nets $name
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::out/congestion.rpt
}

proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::release_cells [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

proc hold_release {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
  }
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {![dict exists $::touched_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}

proc free_release {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} {
      lassign [dict get $::release_cells [$inst getName]] status dont_touch
      $inst setDoNotTouch $dont_touch
      $inst setPlacementStatus $status
    }
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
}

remove_fillers
hold_release
detailed_placement
route_touched

# repairs on the new cones, timed on global routes as the release's route stage was
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
route_touched

free_release
puts "eco: [dict size [new_cells]] cells added in all, with the repairs' buffers"
puts "eco: [dict size $touched_nets] nets rerouted before the last repair"

estimate_parasitics -global_routing
foreach scene {slow fast narrow_slow narrow_fast shift_slow shift_fast} {
  puts "scene $scene at global route"
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
dict for {name entry} $eco_registers {
  report_checks -path_delay min_max -to [get_pins "[lindex $entry 0]/D"] -format end
}
write_db $out/steps/eco_global_route.odb

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
proc route_detail {} {
  detailed_route \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -output_drc $::out/route_drc.rpt \
    -verbose 1
  set markers [detailed_route_num_drvs]
  puts "router markers: $markers"
  if {$markers > 0} {
    error "detailed route left $markers markers, see $::out/route_drc.rpt"
  }
}
route_detail

# last setup misses on extracted wires
# Global-route estimates miss a path of the new cells by a few picoseconds that the routed wires show, so the new
# cells are repaired once more on extracted parasitics, with the release held as before, and the touched nets are
# routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/steps/eco_route.spef
read_spef $out/steps/eco_route.spef
puts "setup on extracted wires before the last repair"
report_worst_slack -max
set touched_before [dict size $touched_nets]
hold_release
global_route -start_incremental
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
route_touched
free_release
puts "eco: [dict size [new_cells]] cells after the last repair, [dict size $touched_nets] nets rerouted"
route_detail
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/steps/eco_route.spef
read_spef $out/steps/eco_route.spef
puts "setup on extracted wires after the last repair"
report_worst_slack -max

check_antennas -report_file $out/antenna.rpt
write_db $out/route.odb

# the release's chain list with each new register ahead of its neighbour; the list names registers as the
# database does
set chains_in [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
dict for {name entry} $new_registers {
  set neighbour [[dict get $registers [dict get $neighbour_of $name]] getName]
  set index -1
  for {set line 0} {$line < [llength $lines]} {incr line} {
    if {[string first "  $neighbour " [lindex $lines $line]] == 0} {
      set index $line
    }
  }
  if {$index < 0} {
    error "eco: $neighbour is on no chain"
  }
  set tag [string range [lindex $lines $index] [string length "  $neighbour "] end]
  set lines [linsert $lines $index "  [lindex $entry 0] $tag"]
  for {set header $index} {![string match "chain *" [lindex $lines $header]]} {incr header -1} {}
  set fields [split [lindex $lines $header] " "]
  lset fields 2 [expr {[lindex $fields 2] + 1}]
  lset lines $header [join $fields " "]
}
set chains_out [open $out/scan_chains.txt w]
puts $chains_out [join $lines "\n"]
close $chains_out
