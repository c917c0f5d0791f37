set route_layer_adjustments {M2-M7 0.25}
set route_setup_margin_ps 5
set decap_cells {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}
set decap_keep_every 2
