read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x64 fakeram7_2048x39} {
  read_lef $::env(PLATFORM_DIR)/lef/$memory.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# cells of the release, by name from the components of its DEF
set release_cells {}
set def [open $::env(START_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set release_cells $name 1
  }
}
close $def

# the picture shows the macros, the ECO's cells and the wires of their nets only
set eco_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $release_cells [$inst getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  } elseif {![dict exists $eco_nets [$net getName]] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco picture: [dict size $eco_nets] nets of the ECO's cells"

save_image -width 1600 $::env(IMAGE_PNG)

# a second picture around the ECO's clock-tree cells, which keep the tree step's core_ prefix, and the gates they feed
set dbu [$block getDbUnitsPerMicron]
set clock_area {}
foreach inst [$block getInsts] {
  if {![string match core_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend clock_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "eco picture: clock cell [$inst getName]"
}
if {[llength $clock_area] > 0} {
  set xs [lmap {x0 y0 x1 y1} $clock_area {list $x0 $x1}]
  set ys [lmap {x0 y0 x1 y1} $clock_area {list $y0 $y1}]
  set margin [expr {10.0 * $dbu}]
  set x0 [expr {([tcl::mathfunc::min {*}[join $xs]] - $margin) / $dbu}]
  set x1 [expr {([tcl::mathfunc::max {*}[join $xs]] + $margin) / $dbu}]
  set y0 [expr {([tcl::mathfunc::min {*}[join $ys]] - $margin) / $dbu}]
  set y1 [expr {([tcl::mathfunc::max {*}[join $ys]] + $margin) / $dbu}]
  save_image -area [list $x0 $y0 $x1 $y1] -width 800 [file rootname $::env(IMAGE_PNG)]_clock.png
}
