source flow/top_corners.tcl
source flow/scan_cells.tcl
source flow/top_clock_balance.tcl

set out $::env(OUT_DIR)
read_db $out/place.odb
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_IDLE_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the platform prices clock wires at 51 ohm/um, but the trunks run on M5 and M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer $::env(CLOCK_ROOT_BUFFER)

# A hand-placed clock cell goes to the free sites nearest to x on the row that holds y, and is fixed there, so
# that the legalizer moves the cells around it instead.
proc fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc fix_clock_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x_dbu [expr {round($x * $dbu) - $width / 2}]
  set y_dbu [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y_dbu || [$box yMax] <= $y_dbu || [$box xMin] > $x_dbu || [$box xMax] < $x_dbu} {
      continue
    }
    set pitch [$row getSpacing]
    set site_x [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $pitch) * $pitch}]
    for {set step 0} {$step < 200} {incr step} {
      set left [expr {$site_x - ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $pitch}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach fixed $::fixed_boxes {
        lassign $fixed x1 y1 x2 y2
        if {$x1 < $left + $width && $x2 > $left && $y1 < [$box yMax] && $y2 > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::fixed_boxes [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
        return
      }
    }
  }
  error "no free sites for [$inst getName] near $x $y um"
}

proc clock_buffer {name cell loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name]
  fix_clock_cell $inst $x $y
  return $inst
}

proc net_buffer {name cell net x y} {
  set inst [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $name -net_name $name]
  fix_clock_cell $inst $x $y
  return $inst
}

set fixed_boxes [fixed_boxes]

# buffers that a net drives, through buffers
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found $inst
      set found [concat $found [buffers_below [output_net $inst]]]
    }
  }
  return $found
}

# scan_clk is no clock in the functional modes, so placement repair may have buffered it as data; those buffers
# go, and the scan clock feeds below take their place
set placed_scan_buffers [lmap inst [buffers_below [[$block findBTerm scan_clk] getNet]] {$inst getName}]
if {[llength $placed_scan_buffers]} {
  remove_buffers {*}$placed_scan_buffers
}

# port buffers
# Every port that switches meets a buffer first. The PLL legs take theirs in mirrored places, in the free row
# between their clock gates and test clock muxes just north of the keep-out; other ports take one at the pin.
foreach port {pll_hi pll_lo} mux {u_pll_hi_test_mux u_pll_lo_test_mux} {
  set mux_row [lindex [pin_center [[$block findInst u_clock_reset.$mux.u_cell] findITerm Y]] 1]
  set net [[$block findBTerm $port] getNet]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set pin_x [microns [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2}]]
  net_buffer ${port}_port $::env(CLOCK_BRANCH_BUFFER) $net $pin_x [expr {$mux_row - 0.27}]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {pll_hi pll_lo}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal] &&
        ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set bpin [lindex [$bterm getBPins] 0]
    lassign [lmap value [list [[$bpin getBBox] xMin] [[$bpin getBBox] yMin]] {microns $value}] x y
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer
  }
}

# scan clock feeds
# scan_clk runs from its port buffer to the test clock muxes of the ring and converter trees, far north and west,
# through buffers at most feed_step um apart, which repair then leaves alone, so that the shift balance holds.
# A straight feed crosses SRAMs, so the legalizer takes these buffers to the nearest free rows.
set scan_port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set feed_step 45.0
foreach mux {ring adc} {
  set input [[$block findInst u_clock_reset.u_${mux}_test_mux.u_cell] findITerm B1]
  lassign [pin_center $input] x1 y1
  lassign [pin_center [$scan_port_buffer findITerm Y]] x0 y0
  set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $feed_step))}]
  set loads [list [[$input getInst] getName]/B1]
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages + 1.0)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / ($stages + 1.0)}]
    set feed [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name shift_feed_$mux -net_name shift_feed_$mux]
    set loads [list [$feed getName]/A]
  }
  puts [format "scan clock feed to the %s tree: %d buffers" $mux $stages]
}

# core clock sinks
set core_mux [$block findInst u_clock_reset.u_core_test_mux.u_cell]
set core_net [output_net $core_mux]
set engine_pins {}
set memory_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "corr_engine"} {
    lappend engine_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    foreach load [[output_net $inst] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend memory_pins [list $iterm $load]
      }
    }
  }
}

# core trunk
# One trunk runs north on the die's axis from the test clock mux to the root of the tree at the height of the
# engines' clock pins, with a buffer at most trunk_step um apart.
set axis [microns [expr {[[$block getDieArea] xMax] / 2}]]
set root_y 0.0
foreach iterm $engine_pins {
  set root_y [expr {$root_y + [lindex [pin_center $iterm] 1] / [llength $engine_pins]}]
}
lassign [pin_center [$core_mux findITerm Y]] mux_x mux_y
set trunk_step 45.0
set trunk_stages [expr {int(ceil(($root_y - $mux_y) / $trunk_step)) + 1}]
set trunk_x [expr {$axis - [microns [[[ord::get_db] findMaster $trunk_buffer] getWidth]] / 2}]
set trunk_net $core_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set y [expr {$mux_y + 1.0 + ($root_y - $mux_y - 1.0) * $stage / ($trunk_stages - 1)}]
  set trunk [net_buffer core_trunk_$stage $trunk_buffer $trunk_net $trunk_x $y]
  set trunk_net [output_net $trunk]
}
puts [format "core trunk: %d buffers from %.1f to %.1f um on x %.1f um" $trunk_stages $mux_y $root_y $trunk_x]

# SRAM clock gates
# Each SRAM is clocked through a gate of its own, which stands beside the SRAM's clock pin. The gates leave the
# tree until it is built, so that the tree builder does not put them on a tree of their own with the engines;
# they hang on the register tree afterwards.
# A gate cannot drive the 25 fF of an SRAM clock pin within the pin's slew limit at SS, so a branch buffer at the
# pin stands between them.
foreach pair $memory_pins {
  lassign $pair gate_clock memory_clock
  $gate_clock disconnect
  set gate [$gate_clock getInst]
  lassign [pin_center $memory_clock] x y
  insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) \
    -load_pins [list [[$memory_clock getInst] getName]/[[$memory_clock getMTerm] getName]] \
    -location [list $x $y] -buffer_name core_memory_gated -net_name core_memory_gated
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

# the top's own registers, on a tree below their own root buffer
set register_root [net_buffer core_register_root $::env(CLOCK_ROOT_BUFFER) $trunk_net \
  [expr {$trunk_x - 2.0}] [expr {$root_y + 0.27}]]
set root_net [[$register_root findITerm A] getNet]

# engine tree
# An H-tree reaches the eight engine clock pins with equal wire: the root drives a branch buffer at each column,
# which drives a buffer midway between each pair of engines, which drives the pair.
set branch_buffer $::env(CLOCK_BRANCH_BUFFER)
set branch_offset 6.0
set west_pins {}
set east_pins {}
foreach iterm $engine_pins {
  if {[lindex [pin_center $iterm] 0] < $axis} {
    lappend west_pins $iterm
  } else {
    lappend east_pins $iterm
  }
}
set west_x [expr {[lindex [pin_center [lindex $west_pins 0]] 0] + $branch_offset}]
set east_x [expr {2 * $axis - $west_x}]
set branch_loads {}
foreach side {west east} pins [list $west_pins $east_pins] x [list $west_x $east_x] {
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [pin_center $a] 1] < [lindex [pin_center $b] 1] ? -1 : 1}
  }}} $pins]
  set pair_loads {}
  foreach {lower upper} $pins half {south north} {
    set y [expr {([lindex [pin_center $lower] 1] + [lindex [pin_center $upper] 1]) / 2}]
    set loads [list [[$lower getInst] getName]/core_clk [[$upper getInst] getName]/core_clk]
    set pair [clock_buffer core_engine_${side}_$half $branch_buffer $loads $x $y]
    lappend pair_loads [$pair getName]/A
  }
  set branch [clock_buffer core_engine_$side $branch_buffer $pair_loads $x $root_y]
  lappend branch_loads [$branch getName]/A
}
set engine_root [clock_buffer core_engine_root $branch_buffer $branch_loads [expr {$trunk_x - 1.0}] [expr {$root_y - 0.27}]]
set engine_root_input [$engine_root findITerm A]
$engine_root_input disconnect
$engine_root_input connect $root_net

# clock gates
# Each clock gate on the register net is placed at the centroid of its registers and takes its clock from a feed of
# its own at the root, because the tree behind it is about as deep as the register tree and would otherwise come a
# whole gate and tree late. The feed runs to the gate through relay buffers at most feed_step um apart. One long
# clock wire is priced far slower on the placement than the router makes it, so an unbuffered feed balanced here
# came out early after routing.
set register_net [output_net $register_root]
set gates {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set feed_count 0
foreach gate $gates {
  set loads [lmap iterm [[output_net $gate] getITerms] {
    expr {[$iterm isInputSignal] ? [pin_center $iterm] : [continue]}
  }]
  set gate_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set gate_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  # A centroid on an SRAM or engine has no row, and the rows around a busy unit can be full, so the gate goes to
  # the first of its registers, nearest first, with a free site in its row.
  if {[catch {fix_clock_cell $gate $gate_x $gate_y}]} {
    set placed 0
    foreach load [lsort -real -index 2 [lmap load $loads {
      list {*}$load [expr {abs([lindex $load 0] - $gate_x) + abs([lindex $load 1] - $gate_y)}]
    }]] {
      if {![catch {fix_clock_cell $gate {*}[lrange $load 0 1]}]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no free sites for [$gate getName] near its registers"
    }
  }
  lassign [pin_center [$gate findITerm CLK]] gate_x gate_y

  set feed_x [expr {$trunk_x - 3.0}]
  set feed_y [expr {$root_y + 0.27 * [incr feed_count]}]
  set stages [expr {max(1, int(ceil((abs($gate_x - $feed_x) + abs($gate_y - $feed_y)) / $feed_step)))}]
  set loads [list [$gate getName]/CLK]
  for {set stage [expr {$stages - 1}]} {$stage > 0} {incr stage -1} {
    set x [expr {$feed_x + ($gate_x - $feed_x) * $stage / $stages}]
    set y [expr {$feed_y + ($gate_y - $feed_y) * $stage / $stages}]
    set relay [insert_buffer -buffer_cell $branch_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name core_gate_relay -net_name core_gate_relay]
    set loads [list [$relay getName]/A]
  }
  set feed [clock_buffer core_gate_feed $branch_buffer $loads $feed_x $feed_y]
  set feed_input [$feed findITerm A]
  $feed_input disconnect
  $feed_input connect $root_net
  puts [format "clock gate %s: %d registers, at %.1f %.1f um, %d relays" [$gate getName] \
    [llength [tree_registers [output_net $gate]]] $gate_x $gate_y [expr {$stages - 1}]]
}

# PLL clock registers
# The enable synchronizers of the glitch-free mux launch into its clock gates, which take the PLL clocks straight
# from the pins, within half a source period. They take their clock from one buffer right behind the test clock
# mux, ahead of the tree of the other registers on that clock.
set tree_nets [concat [lmap gate $gates {output_net $gate}] [list $register_net]]
foreach source {hi lo} {
  set mux [$block findInst u_clock_reset.u_pll_${source}_test_mux.u_cell]
  set mux_net [output_net $mux]
  set synchronizer {}
  set others 0
  foreach iterm [$mux_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match *u_glitch_free_mux.u_${source}_sync.* $name]} {
      lappend synchronizer $name/[[$iterm getMTerm] getName]
    } else {
      incr others
    }
  }
  lassign [pin_center [$mux findITerm Y]] x y
  set enable_clock [clock_buffer pll_${source}_enable_clock $branch_buffer $synchronizer $x [expr {$y + 0.54}]]
  if {$others > 0} {
    set pll_root [net_buffer pll_${source}_register_root $trunk_buffer $mux_net $x [expr {$y + 0.81}]]
    set enable_input [$enable_clock findITerm A]
    $enable_input disconnect
    $enable_input connect [[$pll_root findITerm A] getNet]
    lappend tree_nets [output_net $pll_root]
  }
}

# trees below the hand-built roots, and the other clocks from their test clock muxes
foreach mux {adc ring} {
  lappend tree_nets [output_net [$block findInst u_clock_reset.u_${mux}_test_mux.u_cell]]
}

# Gates on the converter tree and on the pll_hi registers stay where the placer put them, beside their registers,
# and their outputs are given to the tree builder too, which buffers only the nets that it is given.
foreach net [lrange $tree_nets [llength $gates] end] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && $inst ni $gates} {
      lappend tree_nets [output_net $inst]
      puts [format "clock gate %s on %s: %d registers" [$inst getName] [$net getName] \
        [llength [tree_registers [output_net $inst]]]]
    }
  }
}
detailed_placement
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  -apply_ndr half
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffers of a tree below a net, with the arrival at their outputs
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [output_net $inst]
      lappend found [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
      set found [concat $found [tree_buffers $output]]
    }
  }
  return $found
}

# SRAM clock gates back on the register tree
# Each SRAM gate gets a buffer of its own, fed from the nearest buffer of the register tree, or from one further
# up until the SRAM behind the gate is clocked memory_lead ps before the mean register: the SRAMs need 50 ps of
# hold at every corner. The buffer stands halfway between the tree buffer that feeds it and the gate: nearer the
# tree, its feed would slow that part of the tree less, but the buffers would crowd the supply by the tree
# buffers.
proc halfway {inst x y} {
  lassign [pin_center [$inst findITerm Y]] tree_x tree_y
  list [expr {($tree_x + $x) / 2}] [expr {($tree_y + $y) / 2}]
}

set register_pins [tree_registers $register_net]
set register_mean [mean_arrival $register_pins]
set buffers [tree_buffers $register_net]
set memory_lead $::env(MEMORY_CLOCK_LEAD)
foreach pair $memory_pins {
  lassign $pair iterm memory_clock
  lassign [pin_center $iterm] x y
  set best ""
  foreach candidate $buffers {
    set inst [lindex $candidate 0]
    lassign [pin_center [$inst findITerm Y]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  $iterm connect [output_net $best]
  set gate_pin [[$iterm getInst] getName]/CLK
  set name [[$memory_clock getInst] getName]/clk
  set memory_buffer [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins [list $gate_pin] \
    -location [halfway $best $x $y] -buffer_name core_memory_clock -net_name core_memory_clock]
  set feed [$memory_buffer findITerm A]
  estimate_parasitics -placement
  while {[get_property [get_pins $name] arrival_max_rise] > $register_mean - $memory_lead && $best ne $register_root} {
    set best [[[[$best findITerm A] getNet] getFirstOutput] getInst]
    $feed disconnect
    $feed connect [output_net $best]
    lassign [halfway $best $x $y] half_x half_y
    $memory_buffer setLocation [expr {round($half_x * $dbu)}] [expr {round($half_y * $dbu)}]
    estimate_parasitics -placement
  }
  # a feed from higher up can come far too early, so delay buffers then bring it back toward the lead
  pad_branch core_memory [$memory_buffer findITerm A] [list mean_arrival [list $name]] \
    [expr {$register_mean - $memory_lead}] -placement
  puts [format "%s from %s, %.1f ps before the mean register" $name [$best getName] \
    [expr {$register_mean - [get_property [get_pins $name] arrival_max_rise]}]]
}

# branch balance on the placed wires; the route stage balances again on the global routes
balance_core_branches
balance_memory_branches $memory_lead -placement

detailed_placement
write_db $out/steps/4_1_cts.odb

# port budgets now count from the mean arrival of the built tree
source flow/top_modes.tcl
estimate_parasitics -placement

# shift balance
# In shift, scan_clk reaches every tree through its test clock mux, and the paths between trees are timed as
# ordinary ones. Inside an engine they are not seen here, and the engine was closed with its two clock pins on one
# edge, so the core and ring trees are first matched at the engines' registers, with delay buffers ahead of
# whichever test clock mux comes early. Delay buffers ahead of the other muxes then bring the registers of their
# trees to the core tree's mean arrival, so that these paths need few hold buffers.
proc shift_arrival {pins} {
  set sum 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes shift_fast -to [get_pins $pins] \
    -group_path_count [llength $pins] -endpoint_path_count 1] {
    set sum [expr {$sum + [$path_end target_clk_delay]}]
    incr count
  }
  expr {1e12 * $sum / $count}
}

proc scan_inputs {net} {
  set registers [tree_registers $net]
  set step [expr {max(1, [llength $registers] / 200)}]
  set pins {}
  for {set i 0} {$i < [llength $registers]} {incr i $step} {
    lappend pins [regsub {/CLK$} [lindex $registers $i] /SI]
  }
  return $pins
}

set engine_core [list engine_shift_arrival core_clk load_valid]
set engine_ring [list engine_shift_arrival ring_clk ring_in_valid]
set ring_mux [$block findInst u_clock_reset.u_ring_test_mux.u_cell]
if {[{*}$engine_ring] > [{*}$engine_core]} {
  pad_branch shift_core [$core_mux findITerm B1] $engine_core [{*}$engine_ring] -placement
} else {
  pad_branch shift_ring [$ring_mux findITerm B1] $engine_ring [{*}$engine_core] -placement
}
puts [format "shift at the engines' registers: core %.1f ps, ring %.1f ps" [{*}$engine_core] [{*}$engine_ring]]

set core_scan [shift_arrival [scan_inputs [output_net $core_mux]]]
foreach mux {adc pll_hi pll_lo} {
  set inst [$block findInst u_clock_reset.u_${mux}_test_mux.u_cell]
  pad_branch shift_$mux [$inst findITerm B1] [list shift_arrival [scan_inputs [output_net $inst]]] $core_scan -placement
}

# The hand-built clock cells and their nets keep their sizes and wires from here on, so that no repair buffers
# them again and spoils the balance.
set hand_built {}
foreach inst [$block getInsts] {
  if {[regexp {^(core|pll|shift)_} [$inst getName]]} {
    lappend hand_built $inst
  }
}
foreach mux {core pll_hi pll_lo} {
  lappend hand_built [$block findInst u_clock_reset.u_${mux}_test_mux.u_cell]
}
lappend hand_built {*}$gates
foreach inst $hand_built {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[output_net $inst] getName]]
}
foreach port {pll_hi pll_lo} {
  set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
}
set scan_net [[$block findBTerm scan_clk] getNet]
set_dont_touch [get_nets [$scan_net getName]]
foreach inst [buffers_below $scan_net] {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[output_net $inst] getName]]
}
detailed_placement
estimate_parasitics -placement

foreach scene {slow fast} {
  report_clock_skew -scenes $scene
}

# setup, then hold in every mode with margin for the routed wires
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
write_db $out/steps/4_2_repair_timing.odb
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
foreach scene {slow fast} {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene -include_internal_latency
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach scene {slow fast narrow_slow narrow_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 >> $out/cts_paths.rpt

write_db $out/cts.odb
