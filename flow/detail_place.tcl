foreach stage {common synth floorplan pdn place} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/4_gpl.odb
source $::env(FLOW_DIR)/liberty.tcl
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers $signal_wire_layers
set_dont_use $dont_use_cells

detailed_placement
global_connect

# setup repair on placed wires, then legalize what it moved; one pass stops at the resizer's own
# limit with endpoints left, and a second one from there takes them on with a margin
estimate_parasitics -placement
foreach margin $place_repair_margins_ps {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization $max_repair_utilization
}
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_dpl
write_db $build/5_dpl.odb
