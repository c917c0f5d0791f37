set core_utilization 0.56
set aspect_ratio 1.6
set row_height 0.27
set site_width 0.054
set core_margin 1.35
set frozen_die {173.664 108.540}
set frozen_core {170.964 105.840}
set placement_growth 1.09
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_tie_fanout 16
set macro_instances {*u_buffer*}
set macro_branch_regexp {_b(\d+)_}
set macro_west_bank {*even*}
set macro_channel 13.392
set macro_halo 1.08
set macro_pin_strip 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_south_gap 5.0
