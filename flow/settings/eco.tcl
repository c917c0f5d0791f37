set eco_setup_floor_ps 2
set eco_hold_floor_ps 3
set eco_setup_margin_ps 5
set eco_hold_margin_ps 10
set eco_route_retries 3
set eco_padding_sites 0
# pimc_t2's hold buffers in its receive delay line left pins without access in the incremental
# route of two passes, so its ECO routes the whole design again; pimc's routes only what changed
set eco_full_route [expr {$design eq "pimc_t2"}]
