name,figure,value
drw,bench_block_cycles,8
drw,bench_lanes,4
drw,cell_area_um2,699065
drw,core_area_um2,1.7798e+06
drw,die_area_um2,1.82743e+06
drw,excepted_endpoints,4858
drw,exceptions,15
drw,hold_slack_ns,-0.03282
drw,lane_cycles_per_block,32
drw,max_delays_ns,7.2727
drw,period_ns,7.2727
drw,power_mw,57.9423
drw,setup_slack_ns,-1.97391
drw,synth_cells,31726
drw,timed_endpoints,30545
drw,wire_length_um,2.12398e+06
