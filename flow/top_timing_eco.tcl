# Setup misses that are left on the extracted wires of the routed top are closed by swapping the cells of their
# data paths for the super-low-Vt cells of the same size. These share footprint and pins, so the placement and
# every wire stay as routed. Registers, clock gates, the clock trees and fixed cells are left alone.
proc swap_cell_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "" || [$inst isDoNotTouch] || [$inst isFixed]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL)} $master]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq ""} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  $inst swapMaster $twin
  return [$inst getName]
}

set eco_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set swapped {}
  foreach scene {slow narrow_slow shift_slow} {
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max 0.0 -group_path_count 200 \
        -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [swap_cell_of $pin]
        if {$name ne ""} {
          lappend swapped $name
        }
      }
    }
  }
  set swapped [lsort -unique $swapped]
  puts "timing eco pass $pass: [llength $swapped] cells swapped to super-low Vt"
  incr eco_swaps [llength $swapped]
  if {[llength $swapped] == 0} {
    break
  }
}
puts "timing eco: $eco_swaps cells swapped"
report_worst_slack -max
report_worst_slack -min
