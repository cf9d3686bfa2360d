read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# as sign-off reads a mode: the tree built, clocks propagated, and the parasitics again after set_load
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set figures [open $::env(OUT_FILE) w]

# worst slack of each path group
foreach side {max min} check {setup hold} {
  with_output_to_variable table [list report_checks -path_delay $side -format slack_only -digits 4]
  set groups 0
  foreach line [split $table "\n"] {
    if {[regexp {^(.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      puts $figures [format "group %s %s %s" $check [string map {" " _} $group] $slack]
      incr groups
    } elseif {![regexp {^(\s*|Group\s+Slack|-+|\[WARNING STA-1010\] .*)$} $line]} {
      error "unread line in the $check slack table: $line"
    }
  }
  if {!$groups} {
    error "no $check slack table"
  }
}

# a generated clock takes its period from its master when timing is first updated
foreach clock [all_clocks] {
  puts $figures [format "clock %s %.4f %s" [get_name $clock] [sta::time_sta_ui [$clock period]] \
    [join [lmap edge [$clock waveform] {format %.4f [sta::time_sta_ui $edge]}] ,]]
}

# worst slack at every endpoint for each clock that captures there
foreach side {max min} check {setup hold} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set key [list [get_full_name [$path_end pin]] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
      dict set ends $key $slack
    }
  }
  dict for {key slack} $ends {
    puts $figures [format "endpoint %s %s %s %.4f" $check {*}$key $slack]
  }
}

# unconstrained endpoints, by name
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set count 0
set names {}
foreach line [split $report "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[llength [get_pins -quiet $name]] || [llength [get_ports -quiet $name]]} {
    lappend names $name
  } else {
    error "unread line in the unconstrained endpoint report: $line"
  }
}
if {$count != [llength $names]} {
  error "the unconstrained endpoint report counts $count and lists [llength $names]"
}
puts $figures "unconstrained $count"
foreach name [lsort $names] {
  puts $figures "unconstrained_pin $name"
}

puts $figures "complete"
close $figures
