name,figure,value
pimc,bench_cycles,8137
pimc,bench_samples_per_cycle,1
pimc,cell_area_um2,9119.19
pimc,core_area_um2,18094.8
pimc,die_area_um2,18849.5
pimc,excepted_endpoints,696
pimc,exceptions,10
pimc,hold_slack_ns,0.008173
pimc,max_delays_ns,1
pimc,period_ns,1
pimc,power_mw,59.9745
pimc,setup_slack_ns,0.016804
pimc,synth_cells,61224
pimc,timed_endpoints,22894
pimc,wire_length_um,236565
pimc_eco,bench_cycles,8137
pimc_eco,bench_samples_per_cycle,1
pimc_eco,cell_area_um2,9122.46
pimc_eco,core_area_um2,18094.8
pimc_eco,die_area_um2,18849.5
pimc_eco,excepted_endpoints,696
pimc_eco,exceptions,10
pimc_eco,hold_slack_ns,0.000339
pimc_eco,max_delays_ns,1
pimc_eco,period_ns,1
pimc_eco,power_mw,59.7934
pimc_eco,setup_slack_ns,0.015139
pimc_eco,synth_cells,60715
pimc_eco,timed_endpoints,22062
pimc_eco,wire_length_um,243712
pimc_t2,bench_cycles,9337
pimc_t2,bench_samples_per_cycle,1
pimc_t2,cell_area_um2,10989.2
pimc_t2,core_area_um2,21055.3
pimc_t2,die_area_um2,21868.7
pimc_t2,excepted_endpoints,1080
pimc_t2,exceptions,10
pimc_t2,hold_slack_ns,0.003617
pimc_t2,max_delays_ns,1
pimc_t2,period_ns,1
pimc_t2,power_mw,62.4003
pimc_t2,setup_slack_ns,0.007855
pimc_t2,synth_cells,73514
pimc_t2,timed_endpoints,26866
pimc_t2,wire_length_um,296748
