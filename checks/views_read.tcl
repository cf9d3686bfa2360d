read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set figures [open $::env(OUT_FILE) w]
set design $::env(DESIGN)

# the level as a macro: its LEF, its Liberty and a wrapper that ties every pin to a port of the same name
if {$::env(LEG) eq "abstract"} {
  read_lef $::env(LEVEL_LEF)
  read_liberty $::env(LEVEL_LIB)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $::env(LEVEL_LEF)"
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      puts $figures [format "lef_pin %s %s" [$term getName] [string tolower [$term getIoType]]]
    }
  }
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    error "[llength $cells] Liberty cells named $design"
  }
  foreach port [get_lib_pins -of_objects $cells] {
    if {![$port is_bus] && ![$port is_bundle]} {
      puts $figures [format "lib_pin %s %s" [get_name $port] [get_property $port direction]]
    }
  }
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_DESIGN)
  foreach pin [get_pins $::env(INSTANCE)/*] {
    puts $figures [format "instance_pin %s %s" [get_name $pin] [get_property $pin direction]]
  }
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

puts "views-read: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "views-read: constraints read"
set_propagated_clock [all_clocks]

# worst slack of each path group
foreach side {max min} check {setup hold} {
  with_output_to_variable table [list report_checks -path_delay $side -format slack_only -digits 4]
  foreach line [split $table "\n"] {
    if {[regexp {^(.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      puts $figures [format "group %s %s %s" $check [string map {" " _} $group] $slack]
    } elseif {![regexp {^(\s*|Group\s+Slack|-+|No paths found\.)$} $line]} {
      error "unread line in the $check slack table: $line"
    }
  }
}

# a generated clock takes its period from its master once timing is updated
foreach clock [all_clocks] {
  puts $figures [format "clock %s %.4f" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}

# endpoints with a timed path
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  puts $figures [format "endpoints %s %d" $check [llength $ends]]
}

# the timer's own setup checks, one line each
with_output_to_variable report {check_setup -verbose}
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    puts $figures "check_setup [string trim $line]"
  }
}

puts $figures "complete"
close $figures
