set liberty_corners {slow SS fast FF}
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {rclk wclk}
set core_clock clk
set hold_margin_ps 10
set register_masters {^(DFF|SDF)}
set clock_delay_buffer BUFx12_ASAP7_75t_L
set gate_balance_margin_ps 13
set macro_clock_tap_level 2
set crossing_delay_clock cfg_clk
set crossing_delay_buffer BUFx4_ASAP7_75t_L
set crossing_delay_limit 24
