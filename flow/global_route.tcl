foreach stage {common synth floorplan pdn place cts route finish} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/6_cts.odb
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/reports/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_grt_initial

if {$route_repair_parasitics eq "global_routing"} {
  # repair with global-route parasitics, whose M2 and M3 wires are slower than the placement
  # estimate, while the router follows each change incrementally
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -max_utilization $max_repair_utilization
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_repair_utilization
  detailed_placement
  source $::env(FLOW_DIR)/decap.tcl
  global_connect
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/7_grt.congestion_incremental.rpt
} else {
  # repair on the placement estimate, with the setup margin raised by the worst path's difference
  # between the two estimates, and route the whole design again afterwards: no incremental
  # global route runs, since its usage count can wrap below zero during repair (GRT-0229)
  set margin [expr {$route_setup_margin_ps + $route_placement_estimate_offset_ps}]
  set_wire_rc -clock -layer $clock_wire_layer
  set_wire_rc -signal -layers $signal_wire_layers
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization $max_repair_utilization
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_repair_utilization
  detailed_placement
  source $::env(FLOW_DIR)/decap.tcl
  global_connect
  check_placement -verbose
  global_route -congestion_report_file $build/reports/7_grt.congestion_incremental.rpt -verbose
}

estimate_parasitics -global_routing
report_stage 7_grt
report_corners 7_grt
write_db $build/7_grt.odb
