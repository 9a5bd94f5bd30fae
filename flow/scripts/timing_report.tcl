# Timing summary by corner

# Print and write each corner's setup and hold slack, and the electrical
# violations, for one stage.
proc report_corners {stage} {
  global level_build
  set report [open $level_build/reports/${stage}_timing.rpt w]
  foreach corner [sta::scenes] {
    set line [format "%s: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
  }
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_build/reports/${stage}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 > $level_build/reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 > $level_build/reports/${stage}_hold_paths.rpt
}
