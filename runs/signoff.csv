name,figure,value
agc_lane,bench_cycles,164624
agc_lane,bench_idle_end_ns,33254
agc_lane,bench_idle_start_ns,29998
agc_lane,bench_load_end_ns,27092.1
agc_lane,bench_load_start_ns,24230.8
agc_lane,bench_re_stall_cycles,0
agc_lane,bench_update_latency_cycles,166
agc_lane,cell_area_um2,5114.2
agc_lane,core_area_um2,8893.22
agc_lane,die_area_um2,9316.62
agc_lane,excepted_endpoints,56
agc_lane,exceptions,5
agc_lane,hold_slack_ns,0.004433
agc_lane,max_delays_ns,1.2208
agc_lane,period_ns,0.8138
agc_lane,power_mw,7.95724
agc_lane,setup_slack_ns,0.014938
agc_lane,synth_cells,36810
agc_lane,timed_endpoints,20074
agc_lane,wire_length_um,161850
