foreach stage {common synth floorplan pdn place cts route finish} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl
source $::env(FLOW_DIR)/physical.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/8_eco.odb
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill every row, taps stay
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells [physical_only_masters] $build/9_final.v

# extraction drops the router's patches, so it comes after the database and the DEF are written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/9_final.spef
foreach corner [dict keys $liberty_corners] {
  read_spef -corner $corner $build/9_final.spef
}

report_stage 9_final
report_corners 9_final

# row area that no cell, tap or filler covers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set free [expr {$free - [master_area [$inst getMaster]]}]
  }
}
set report [open $build/reports/9_final.rpt a]
puts $report [format "free row area %.3f um2" $free]

# repeaters between each lockup latch and the scan input it drives
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne $lockup_latch_master} {
    continue
  }
  set net [[$latch findITerm Q] getNet]
  set repeaters 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      break
    }
    incr repeaters
    set net [[[$load getInst] findITerm Y] getNet]
  }
  puts $report [format "lockup latch %s drives %s through %d repeaters" [$latch getName] \
    [join [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] " "] $repeaters]
}
close $report
puts [exec tail -2 $build/reports/9_final.rpt]
