name,figure,value
drw,bench_block_cycles,8
drw,bench_lanes,4
drw,cell_area_um2,703432
drw,core_area_um2,1.7798e+06
drw,die_area_um2,1.82743e+06
drw,excepted_endpoints,4846
drw,exceptions,15
drw,hold_slack_ns,0.070343
drw,lane_cycles_per_block,32
drw,max_delays_ns,7.2727
drw,period_ns,7.2727
drw,power_mw,56.1014
drw,setup_slack_ns,0.103792
drw,synth_cells,26935
drw,timed_endpoints,30956
drw,wire_length_um,2.10859e+06
