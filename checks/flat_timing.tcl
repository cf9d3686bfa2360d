source [file join [file dirname [info script]] read_timing.tcl]
set figures [open $::env(OUT_FILE) w]
puts $figures "copies [llength $partitions]"
puts $figures "unannotated_drivers $unannotated"

# whole design
foreach side {max min} check {setup hold} {
  puts $figures [format "%s_wns_ps %.2f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $figures [format "%s_tns_ps %.2f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# endpoints by the copy that holds them, the rest as the top
set regions [dict create $::env(DESIGN) {}]
foreach partition $partitions {
  dict set regions [get_full_name $partition] {}
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set region $::env(DESIGN)
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $regions [string range $name 0 $slash-1]]} {
    set region [string range $name 0 $slash-1]
  }
  dict lappend regions $region $pin
}

# worst and total negative slack of each region, one path an endpoint
dict for {region pins} $regions {
  foreach side {max min} check {setup hold} {
    set worst ""
    set total 0.0
    set ends {}
    if {[llength $pins]} {
      foreach path_end [find_timing_paths -path_delay $side -to $pins -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set endpoint [get_full_name [$path_end endpoint]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
          dict set ends $endpoint $slack
        }
      }
      set total [tcl::mathop::+ 0.0 {*}[dict values $ends]]
      set worst [lindex [find_timing_paths -path_delay $side -to $pins -sort_by_slack] 0]
    }
    if {$worst eq ""} {
      puts $figures "region $region $check none 0.00 0 -"
    } else {
      puts $figures [format "region %s %s %.2f %.2f %d %s" $region $check [sta::time_sta_ui [$worst slack]] $total \
        [dict size $ends] [get_full_name [$worst endpoint]]]
    }
  }
}

puts $figures "complete"
close $figures
