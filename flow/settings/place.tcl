set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
set clock_wire_layer M5
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin_ps 0
set max_repair_utilization 70
