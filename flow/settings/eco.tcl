set eco_setup_floor_ps 2
set eco_hold_floor_ps 3
set eco_setup_margin_ps 5
set eco_hold_margin_ps 10
set eco_route_retries 3
set eco_padding_sites 0
set eco_move_decap 0
# pimc_t2's hold buffers in its receive delay line left pins without access in the incremental
# route of two passes, so its ECO routes the whole design again; pimc's routes only what changed
set eco_full_route [expr {$design eq "pimc_t2"}]

# area recovery on the routed database, ahead of the timing repair; it stops once the cells,
# taps and macros are down to recover_utilization of the core
set eco_area_recovery 1
set recover_utilization 56.5
set recover_buffer_pattern place*
set recover_candidate_slack_ps 50
set recover_setup_slack_ps 35
set recover_hold_slack_ps 20
set recover_max_slew_ps 150
set recover_max_fanout 24
set recover_max_span_um 20
set recover_tie_fanout 8
