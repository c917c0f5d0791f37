foreach stage {common finish} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# extraction drops the router's patches, so it runs in a session of its own
read_db $build/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/8_eco.routed.spef
