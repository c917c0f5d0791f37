# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift off: every scan flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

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

# transmit and receive streams
set core [at_mean_arrival clk]
set transmit [get_ports {tx_tdata[*] tx_tvalid tx_tuser}]
set receive [get_ports {rx_tdata[*] rx_tvalid rx_tuser}]
set_input_delay {*}$core -max 400 $transmit
set_input_delay {*}$core -min 0 $transmit
set_input_delay {*}$core -max 450 $receive
set_input_delay {*}$core -min 0 $receive

# cancelled stream
set cancelled [get_ports {out_tdata[*] out_tvalid out_tuser}]
set_output_delay {*}$core -max 450 $cancelled
set_output_delay {*}$core -min 0 $cancelled

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 450 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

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
# domain, so the path is bounded to one core period and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossing
# The request level enters the core through a synchronizer, and the held address
# and write data are read only once it has passed, so these paths are bounded to
# one core period and the hold check between the asynchronous clocks is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The done level returns through a synchronizer, and the held read data is
# captured only after it, so the same bound applies in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
