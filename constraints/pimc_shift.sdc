# clocks
# Both clock ports are driven by the tester's shift clock, so the two domains are
# timed together from one source and edge.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift on: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# core clock ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {tx_tdata[*] tx_tvalid tx_tuser rx_tdata[*] rx_tvalid rx_tuser scan_en scan_in[*]}]
set core_outputs [get_ports {out_tdata[*] out_tvalid out_tuser scan_out[*]}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port
set config [at_mean_arrival cfg_clk]
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$config -max 4500 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 4500 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# asynchronous resets
# Each reset port feeds only the first stage of a two-flop synchronizer in its own
# domain, so the path keeps the functional bound of 1000 ps and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
