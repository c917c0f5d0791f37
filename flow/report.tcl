proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells, taps and macros over the core
proc utilization_line {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[string match DECAP* [$master getName]]} {
      set decap [expr {$decap + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [format "utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2); decap %.1f um2 (%.2f%%)" \
    [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $decap [expr {100.0 * $decap / $core_area}]]
}

# standard cells by threshold flavour, taps and fill aside
proc vt_mix_line {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set line "cells $total:"
  foreach flavour {L R SL} {
    append line [format " %sVT %d (%.1f%%)" $flavour [dict get $counts $flavour] \
      [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0}]]
  }
  return $line
}

proc report_stage {name} {
  set file $::env(BUILD_DIR)/reports/$name.rpt
  set report [open $file w]
  puts $report [utilization_line]
  puts $report [vt_mix_line]
  puts $report [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::env(BUILD_DIR)/reports/$name.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/reports/$name.electrical.txt
  puts [exec cat $file]
}
