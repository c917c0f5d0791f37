set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
set clock_wire_layer M5
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin_ps 0
set place_repair_margins_ps {0 10}
set max_repair_utilization 70
set scan_chain_count 16
set scan_config_clock cfg_clk
set scan_columns 32
set sync_stage_names {meta_reg synced_reg}
set lockup_latch_master DLLx1_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set signal_wire_layers {M2 M3}
