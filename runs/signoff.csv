name,figure,value
drw,bench_block_cycles,8
drw,bench_lanes,4
drw,cell_area_um2,642962
drw,core_area_um2,1.7798e+06
drw,die_area_um2,1.82743e+06
drw,excepted_endpoints,4856
drw,exceptions,15
drw,hold_slack_ns,0.070772
drw,lane_cycles_per_block,32
drw,max_delays_ns,7.2727
drw,period_ns,7.2727
drw,power_mw,42.1113
drw,setup_slack_ns,0.187489
drw,synth_cells,26080
drw,timed_endpoints,30991
drw,wire_length_um,2.02448e+06
drw_eco,bench_block_cycles,8
drw_eco,bench_lanes,4
drw_eco,cell_area_um2,642962
drw_eco,core_area_um2,1.7798e+06
drw_eco,die_area_um2,1.82743e+06
drw_eco,excepted_endpoints,4858
drw_eco,exceptions,15
drw_eco,hold_slack_ns,0.07091
drw_eco,lane_cycles_per_block,32
drw_eco,max_delays_ns,7.2727
drw_eco,period_ns,7.2727
drw_eco,power_mw,42.1157
drw_eco,setup_slack_ns,0.187494
drw_eco,synth_cells,26280
drw_eco,timed_endpoints,30995
drw_eco,wire_length_um,2.02578e+06
