name,figure,value
pimc,bench_cycles,8137
pimc,bench_samples_per_cycle,1
pimc,cell_area_um2,9065.42
pimc,core_area_um2,18094.8
pimc,die_area_um2,18849.5
pimc,excepted_endpoints,694
pimc,exceptions,10
pimc,hold_slack_ns,0.007806
pimc,max_delays_ns,1
pimc,period_ns,1
pimc,power_mw,59.4477
pimc,setup_slack_ns,0.016111
pimc,synth_cells,60802
pimc,timed_endpoints,21930
pimc,wire_length_um,238556
