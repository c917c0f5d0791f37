foreach stage {common synth floorplan pdn place cts route} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/7_grt.odb
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# no antenna repair or check: the kit has no antenna rules and no diode cell, so check_antennas
# can find nothing, and on this block it takes a quarter of an hour
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/8_route.drc.rpt -verbose 1

# signal nets of two or more pins without a wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}

set file [open $build/reports/8_route.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set report [open $build/reports/8_route.rpt w]
puts $report "router violations $markers"
puts $report "unrouted nets $unrouted"
close $report
puts [exec cat $build/reports/8_route.rpt]

if {$unrouted} {
  error "$unrouted nets are not routed"
}
write_db $build/8_route.odb
