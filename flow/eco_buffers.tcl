source flow/top_corners.tcl

set out $::env(OUT_DIR)
read_db $out/final.odb
source flow/top_modes.tcl
read_spef $out/final.spef
set block [ord::get_db_block]

# the start's cells, by name from its DEF
set start [open $::env(ECO_START_DEF)]
set start_cells {}
set in_components 0
while {[gets $start line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set start_cells [string map {\\ {}} $name] 1
  }
}
close $start

# every buffer that the ECO's repairs added, with the worst setup and hold path through it
set report [open $out/buffers.txt w]
puts $report "# ECO repair buffers of [file tail $out] with the worst setup path (SS, wide) and hold path (FF, wide) through\
  each; written by flow/eco_buffers.tcl"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_cells [string map {\\ {}} $name]] || ![string match BUF* $master]
      || [string match core_* $name] || [string match eco_* $name]} {
    continue
  }
  incr count
  set pin [get_pins $name/Y]
  set line [list $name $master]
  foreach {kind scene} {max slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $kind -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend line "$kind none"
      continue
    }
    set path [lindex $paths 0]
    lappend line [format "%s %.1f ps %s -> %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report [join $line " | "]
}
close $report
puts "eco buffers: $count repair buffers listed in $out/buffers.txt"
