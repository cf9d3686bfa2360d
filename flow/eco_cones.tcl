source flow/scan_cells.tcl

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(SLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design mica_bb
set block [ord::get_db_block]

# register names without the escapes and the suffix that synthesis adds
proc register_name {inst_name} {
  regsub {\$.*$} [string map {\\ {}} $inst_name] {} name
  return $name
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_flip_flop [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}

# a cone ends at a register, a macro, a cell of the RTL or a port; tie cells belong to it
proc boundary_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flip_flop [$master getName]]} {
      return [list register [register_name [$inst getName]] [[$iterm getMTerm] getName]]
    }
    if {[$master isBlock]} {
      return [list macro [$inst getName] [[$iterm getMTerm] getName]]
    }
    # a cell that the RTL instantiates keeps its name in the layout
    if {![string match {_*} [$inst getName]]} {
      return [list cell [$inst getName] [[$iterm getMTerm] getName]]
    }
    return {}
  }
  error "net [$net getName] has no driver"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# fan-in cones of the changed registers, each gate once
set cone_file [open $::env(ECO_CONES) w]
set gates {}
set net_names {}
set pending {}
foreach name $::env(ECO_REGISTERS) {
  if {![dict exists $registers $name]} {
    error "register $name is not in the resynthesized netlist"
  }
  set register [dict get $registers $name]
  set d_net [[$register findITerm D] getNet]
  lappend pending $d_net
  puts $cone_file [list eco_register $name [$register getName] [[$register getMaster] getName] [$d_net getName]]
}

while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $net_names [$net getName]]} {
    continue
  }
  set boundary [boundary_of $net]
  dict set net_names [$net getName] $boundary
  if {[llength $boundary] > 0} {
    puts $cone_file [list eco_boundary [$net getName] {*}$boundary]
    continue
  }
  set gate [driver_of $net]
  if {[dict exists $gates [$gate getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$gate getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net == "NULL" || [$iterm isSpecial] || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend pending $pin_net
    }
  }
  dict set gates [$gate getName] 1
  puts $cone_file [list eco_gate [$gate getName] [[$gate getMaster] getName] $pins]
}
close $cone_file

puts "eco cones: [dict size $gates] gates for [llength $::env(ECO_REGISTERS)] registers"
