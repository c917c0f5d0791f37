name,figure,value
pimc,bench_cycles,8137
pimc,bench_samples_per_cycle,1
pimc,cell_area_um2,9139.09
pimc,core_area_um2,18094.8
pimc,die_area_um2,18849.5
pimc,excepted_endpoints,696
pimc,exceptions,10
pimc,hold_slack_ns,0.005761
pimc,max_delays_ns,1
pimc,period_ns,1
pimc,power_mw,59.8488
pimc,setup_slack_ns,0.014244
pimc,synth_cells,61089
pimc,timed_endpoints,22146
pimc,wire_length_um,240286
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
