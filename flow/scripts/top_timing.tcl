# Top timing reports by clock pair and by unit

# Sort the hold misses by launching and capturing clock and by the pin that
# they end at, and write the worst paths of each pair.
proc report_hold_groups {stage} {
  global level_build hold_group_paths
  set ends [find_timing_paths -path_delay min -group_path_count $hold_group_paths -endpoint_path_count 1 -slack_max 0]
  set rows {}
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    lappend rows [list [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
      [get_property [get_property $end endpoint] lib_pin_name] [get_property $end slack]]
  }
  set groups [dict create]
  foreach row $rows {
    lassign $row launch capture pin slack
    dict lappend groups "$launch $capture $pin" $slack
  }
  set report [open $level_build/reports/${stage}_hold_groups.rpt w]
  set line [format "%s: %d hold endpoints read (at most %d)" $stage [llength $rows] $hold_group_paths]
  puts $line
  puts $report $line
  foreach key [lsort [dict keys $groups]] {
    lassign $key launch capture pin
    set slacks [dict get $groups $key]
    set line [format "%s: hold %-8s to %-8s at %-4s %6d endpoints, worst %7.1f ps" $stage $launch $capture $pin \
      [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    puts $line
    puts $report $line
  }
  close $report
  set pairs [dict create]
  foreach key [dict keys $groups] { dict set pairs [lrange $key 0 1] 1 }
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    if {$launch eq "none" || $capture eq "none"} continue
    report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 3 \
      -fields {slew cap fanout} >> $level_build/reports/${stage}_hold_groups.rpt
  }
}

# Sort the setup misses by the top unit that they end in, so that the
# ingress, whose RTL is being reworked, can be told from the rest.
proc report_setup_units {stage} {
  global level_build
  set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set units [dict create]
  foreach row $rows {
    lassign $row endpoint slack
    set unit [lindex [split $endpoint /] 0]
    if {[llength [split $endpoint /]] == 1} { set unit port }
    regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
    dict lappend units $unit $slack
  }
  set report [open $level_build/reports/${stage}_setup_units.rpt w]
  foreach unit [lsort [dict keys $units]] {
    set slacks [dict get $units $unit]
    set line [format "%s: setup %-16s %6d endpoints, worst %7.1f ps" $stage $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    puts $line
    puts $report $line
  }
  close $report
}
