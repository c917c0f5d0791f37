source constraints/pimc_func.sdc
set_input_delay -clock clk 100 [get_ports tx_tready]
