set route_layer_adjustments {M2-M7 0.25}
set route_setup_margin_ps 5
# the global-route stage repairs on global_routing parasitics with the incremental router, or on
# the placement estimate with the setup margin raised by route_placement_estimate_offset_ps and
# the whole design routed again afterwards
set route_repair_parasitics global_routing
set route_placement_estimate_offset_ps 0
set decap_cells {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}
set decap_keep_every 2
