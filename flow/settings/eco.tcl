set eco_setup_floor_ps 2
set eco_hold_floor_ps 3
set eco_setup_margin_ps 5
set eco_hold_margin_ps 10
set eco_route_retries 3
set eco_padding_sites 0
