set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# settings that a calling step may give: the edge of the scan pins, cells that root a clock tree below the ports,
# such as test clock muxes, and whether the flops behind each clock gate follow each other
if {![info exists scan_pin_edge]} {
    set scan_pin_edge east
}
if {![info exists tree_roots]} {
    set tree_roots {}
}
if {![info exists group_by_gate]} {
    set group_by_gate 0
}

# root of the clock tree behind a clock pin, through clock gates, buffers and inverters: a clock port or a
# cell of tree_roots, with the count of inversions on the way
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        foreach pattern $::tree_roots {
            if {[string match $pattern [$inst getName]]} {
                return [list [$inst getName] $inversions]
            }
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            if {[regexp {^(INV|CKINV)} $master]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan stitch: clock of [[$iterm getInst] getName] comes from [$inst getName] ($master)"
        }
    }
    error "scan stitch: clock of [[$iterm getInst] getName] has no source"
}

# the clock gate nearest above a clock pin, through buffers and inverters, or none
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# clocks that reach a data pin within a few gates, from registers and from timed input ports
# Buffers and inverters count as no gate, since repair can put a string of them on any net.
proc source_clocks {iterm clock_of_register clock_of_port} {
    set found {}
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set net [lindex $nets $index]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                set name [$bterm getName]
                if {[dict exists $clock_of_port $name]} {
                    lappend found [dict get $clock_of_port $name]
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                set name [$inst getName]
                if {[dict exists $clock_of_register $name]} {
                    lappend found [dict get $clock_of_register $name]
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm A] getNet]
                } else {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

# input ports and their clocks, from input_clocks of the calling step
set clock_of_port [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict for {clock patterns} $input_clocks {
        if {[dict exists $clock_of_port $name]} {
            break
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set clock_of_port $name $clock
                break
            }
        }
    }
}

# scan flops with their trees and places; a flop that takes the falling edge of its tree counts apart
# the chains are laid out as if the scan pins stood on the east edge, so pins on the south edge turn the places
if {$scan_pin_edge ni {east south}} {
    error "scan stitch: no layout of chains for scan pins on the $scan_pin_edge edge"
}
set flops {}
set clock_of_register [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_flip_flop $master] && ![string match SDF* $master]} {
        error "scan stitch: [$inst getName] is a $master, not a scan flop"
    }
    if {![string match SDF* $master]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inversions
    dict set clock_of_register [$inst getName] $root
    set clock $root
    if {[string match SDFL* $master] != ($inversions % 2)} {
        set clock "$root falling"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$scan_pin_edge eq "south"} {
        lassign [list [expr {-$y}] $x] x y
    }
    set gate [expr {$::group_by_gate ? [clock_gate_above [$inst findITerm CLK]] : ""}]
    lappend flops [list $inst $clock $x $y $gate]
}

# synchronizer first stages take a signal of another clock
set first_stages [dict create]
foreach flop $flops {
    set inst [lindex $flop 0]
    set root [dict get $clock_of_register [$inst getName]]
    set sources [source_clocks [$inst findITerm D] $clock_of_register $clock_of_port]
    if {[llength [lsearch -all -inline -not $sources $root]]} {
        dict set first_stages [$inst getName] 1
    }
}

# main clock: the one with the most flops
set counts [dict create]
foreach flop $flops {
    dict incr counts [lindex $flop 1]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set main_flops [lsearch -all -inline -index 1 $flops $main_clock]
set other_flops [lsearch -all -inline -index 1 -not $flops $main_clock]

# flops of other clocks join the chain of the band nearest to them. Rising-edge flops go inside the chain, so
# that it begins and ends on the main tree and a hardened block's scan pins keep the main clock. Falling-edge
# flops lead instead, since a falling-edge flop behind a rising-edge one would take the new bit in the same
# shift cycle. The trees, with both their edges, go to chains largest first, each to a chain that holds no
# other tree where one is left, so that every shift path between trees joins the main tree.
set by_y [lsort -real -index 3 -decreasing $main_flops]
set share [expr {double([llength $by_y]) / $scan_chain_count}]
set extra [lrepeat $scan_chain_count 0]
set rising [lrepeat $scan_chain_count {}]
set falling_groups [lrepeat $scan_chain_count {}]
set trees [lrepeat $scan_chain_count 0]
set root_counts [dict create]
foreach clock [dict keys $counts] {
    if {$clock ne $main_clock} {
        dict incr root_counts [lindex $clock 0] [dict get $counts $clock]
    }
}
foreach root [dict keys [lsort -stride 2 -index 1 -integer -decreasing $root_counts]] {
    set group [concat [lsearch -all -inline -index 1 -exact $other_flops $root] \
        [lsearch -all -inline -index 1 -exact $other_flops "$root falling"]]
    set y 0.0
    foreach flop $group {
        set y [expr {$y + [lindex $flop 3] / [llength $group]}]
    }
    set nearest 0
    while {$nearest < $scan_chain_count - 1 && [lindex $by_y [expr {int(($nearest + 1) * $share)}] 3] > $y} {
        incr nearest
    }
    set candidates {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lappend candidates [list $chain [expr {1000 * [lindex $trees $chain] + abs($chain - $nearest)}]]
    }
    set chain [lindex [lsort -integer -index 1 $candidates] 0 0]
    if {[lindex $trees $chain]} {
        error "scan stitch: more trees than chains, so chain $chain would join the tree of $root to another"
    }
    lset trees $chain [expr {[lindex $trees $chain] + 1}]
    lset extra $chain [expr {[lindex $extra $chain] + [llength $group]}]
    foreach edge [list $root "$root falling"] {
        if {![dict exists $counts $edge]} {
            continue
        }
        set edge_group [lsearch -all -inline -index 1 -exact $other_flops $edge]
        if {$edge eq $root} {
            lset rising $chain [concat [lindex $rising $chain] [list $edge_group]]
        } else {
            lset falling_groups $chain [concat [lindex $falling_groups $chain] [list $edge_group]]
        }
    }
}

# a group of flops in the order of a walk to the nearest one each time, from a place
proc nearest_walk {group last} {
    set order {}
    while {[llength $group]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach flop $group {
            set distance [expr {$last eq "" ? 0.0 : abs([lindex $flop 2] - [lindex $last 2]) + abs([lindex $flop 3] - [lindex $last 3])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set last [lindex $group $best]
        lappend order $last
        set group [lreplace $group $best $best]
    }
    return $order
}

# bands from north to south, sized so that the chains come out equal; each chain runs west through the
# lower half of its band and back east through the upper half, in columns, so both ends lie at the pin edge
set column_width 2.0
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chain_count))}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {max(0, $per_chain - [lindex $extra $chain])}]
    if {$chain == $scan_chain_count - 1} {
        set size [expr {[llength $by_y] - $first}]
    }
    set band [lrange $by_y $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {[llength $band] / 2}]
    set order {}
    # Within each half band the flops behind one clock gate, or on the free tree, follow each other, groups in
    # the order of their mean x, so that a shift path leaves a gated subtree only once there. Paths between
    # subtrees need hold buffers for the subtrees' skew, which paths inside one do not.
    foreach part [list [lrange $band $half end] [lrange $band 0 [expr {$half - 1}]]] direction {-1 1} {
        set groups [dict create]
        foreach flop $part {
            dict lappend groups [lindex $flop 4] $flop
        }
        set group_x {}
        dict for {gate group} $groups {
            set x 0.0
            foreach flop $group {
                set x [expr {$x + [lindex $flop 2] / [llength $group]}]
            }
            lappend group_x [list $gate [expr {$direction * $x}]]
        }
        set up 1
        foreach entry [lsort -real -index 1 $group_x] {
            set columns [dict create]
            foreach flop [dict get $groups [lindex $entry 0]] {
                dict lappend columns [expr {int(floor([lindex $flop 2] / $column_width))}] $flop
            }
            set keys [lsort -integer [dict keys $columns]]
            if {$direction < 0} {
                set keys [lreverse $keys]
            }
            foreach key $keys {
                set column [lsort -real -index 3 [dict get $columns $key]]
                if {!$up} {
                    set column [lreverse $column]
                }
                lappend order {*}$column
                set up [expr {!$up}]
            }
        }
    }

    # the rising-edge flops of another tree join the band where it passes nearest to them, by a walk to the
    # nearest flop each time, so that both ends of the chain stay on the main tree; the falling-edge trees lead
    foreach group [lindex $rising $chain] {
        set best_index 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $order] - 1} {incr index} {
            set flop [lindex $order $index]
            foreach other $group {
                set distance [expr {abs([lindex $flop 2] - [lindex $other 2]) + abs([lindex $flop 3] - [lindex $other 3])}]
                if {$distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
            }
        }
        set walk [nearest_walk $group [lindex $order $best_index]]
        set order [concat [lrange $order 0 $best_index] $walk [lrange $order [expr {$best_index + 1}] end]]
    }
    foreach group [lindex $falling_groups $chain] {
        set order [concat [lreverse [nearest_walk $group [lindex $order 0]]] $order]
    }
    lappend chains $order
}

# no chain ends on a synchronizer's first stage
set chain 0
foreach order $chains {
    if {[dict exists $first_stages [[lindex $order end 0] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stages [[lindex $order $index 0] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan stitch: chain $chain holds only synchronizer first stages"
        }
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
        lset chains $chain $order
    }
    incr chain
}

# connect SI to the previous QN, the first SI to scan_in and the last QN to scan_out
# QN of SDFH is the inverted stored bit, so each stage inverts the shifted data
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# the constant that synthesis gave scan_out goes, with its tie cell and buffers
proc remove_unloaded {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            return
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set report [open $::env(OUT_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    puts $report "chain $chain [llength $order] [$input getName] [$output getName]"
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $report "  [$inst getName] [lindex $flop 1]"
    }

    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }
    puts "scan stitch: chain $chain has [llength $order] flops, last [[lindex $order end 0] getName]"
    incr chain
}
close $report
puts "scan stitch: [dict size $first_stages] synchronizer first stages, main clock $main_clock"
