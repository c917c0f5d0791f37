# slack at each corner, and skew and latency of each clock
proc report_corners {name} {
  set lines {}
  foreach corner [dict keys $::liberty_corners] {
    lappend lines [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set report [open $::env(BUILD_DIR)/reports/$name.rpt a]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]

  set clocks $::env(BUILD_DIR)/reports/$name.clocks.txt
  report_clock_skew -setup -digits 1 > $clocks
  report_clock_skew -hold -digits 1 >> $clocks
  foreach corner [dict keys $::liberty_corners] {
    report_clock_latency -scenes $corner -digits 1 >> $clocks
  }
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::env(BUILD_DIR)/reports/$name.hold_paths.txt
}
