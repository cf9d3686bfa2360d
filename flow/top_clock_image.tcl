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

# supply wires and pins would cover the rest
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
  }
}

# The picture keeps the macros, the clock cells and the wires of the clock nets. With GATES_ONLY it keeps the clock
# gates and the feeds and relays from the root to them, with the wires between them.
set gates_only [expr {[info exists ::env(GATES_ONLY)] && $::env(GATES_ONLY)}]
set kept_nets {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set gate [string match ICG* [$master getName]]
  if {$gates_only} {
    set keep [expr {$gate || [string match core_gate_* $name]}]
  } else {
    set keep 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set keep 1
      }
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
    continue
  }
  incr kept
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$gates_only && ($gate ? [$iterm isOutputSignal] : 0)} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || $gates_only} {
      dict set kept_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock picture: $kept cells, [dict size $kept_nets] nets"

save_image -width 1600 $::env(IMAGE_PNG)
