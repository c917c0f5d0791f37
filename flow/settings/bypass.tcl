# release 1.1 starts from release 1.0's final database
set bypass_start_dir build/pimc

# registers that the patch reads; synthesis merged address bits 0 to 3 and 5 into the
# coefficient index register and write data bits 0 to 23 into the coefficient data register
set bypass_address_registers {
  u_csr.coef_index[0]_reg u_csr.coef_index[1]_reg u_csr.coef_index[2]_reg u_csr.coef_index[3]_reg
  u_csr.address[4]_reg u_csr.coef_index[4]_reg u_csr.address[6]_reg u_csr.address[7]_reg
  u_csr.address[8]_reg u_csr.address[9]_reg u_csr.address[10]_reg u_csr.address[11]_reg
  u_csr.address[12]_reg u_csr.address[13]_reg u_csr.address[14]_reg u_csr.address[15]_reg
}
set bypass_write_data_register u_csr.coef_wdata[2]_reg
set bypass_control_address 4
set bypass_valid_register u_fir.stage19_valid_reg
set bypass_reset_register u_core_reset_sync.synced_reg
set bypass_request_register u_csr.u_request_sync.synced_reg
set bypass_done_register u_csr.done_reg
set bypass_write_register u_csr.write_reg
set bypass_read_register u_csr.held_read_data[2]_reg
set bypass_residual_register {u_fir.stage20_residual[%d]_reg}
set bypass_receive_register {rx_delay[0][%d]_reg}
set bypass_receive_offset 672
set bypass_output_register {u_fir.stage20_out[%d]_reg}
set bypass_control_register u_csr.bypass_reg
set bypass_output_port {out_tdata[%d]}
set bypass_width 32

# gates of the patch, at the smallest size that the flow's cell list allows; the repair after extraction sizes
# up where timing needs it
set bypass_gates {
  inv INVx1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L nor3 NOR3x1_ASAP7_75t_L nand3 NAND3x1_ASAP7_75t_L
  and3 AND3x1_ASAP7_75t_L and4 AND4x1_ASAP7_75t_L and5 AND5x1_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
  ao222 AO222x2_ASAP7_75t_L ao32 AO32x1_ASAP7_75t_L
}

# buffers at branch points of release 1.0 nets, and in front of each scan string's head
set bypass_branch_buffer BUFx2_ASAP7_75t_L
set bypass_branch_um 10
set bypass_scan_buffer BUFx2_ASAP7_75t_L

# the new flip-flops go into the chains as strings of at most 11, so that a chain that takes one
# grows from 330 to 341 flip-flops, 3.3% longer than the others and within the 5% of the plan
set bypass_scan_string 11

# the new clock buffer takes the size whose insertion delay is nearest its sibling leaf's
set bypass_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set bypass_clock_gate_masters {^ICG}

# placement: a free run up to 8 um further is taken before decap comes out
set bypass_search_um 20
set bypass_decap_cost_um 8.0

# repair and route: only the patch's cells are sized, and a pin that a patch cell has or drives
# gets a buffer in front of it under 5 ps of hold, the margin release 1.0 signed off with in
# shift at FF; the floors are the timing ECO's, but hold against zero, since taking the ports'
# load off release 1.0's residual nets shortens its own hold paths by a few ps
set bypass_setup_floor_ps 2
set bypass_hold_floor_ps 0
set bypass_setup_margin_ps 5
set bypass_hold_margin_ps 5
set bypass_hold_buffer BUFx2_ASAP7_75t_L
set bypass_route_retries 3
