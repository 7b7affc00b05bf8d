name,figure,value
afbin,bench_cycles,7325
afbin,bench_first_append_cycles,48
afbin,bench_lanes,1
afbin,bench_pairs_per_kcycle,333
afbin,cell_area_um2,17680.3
afbin,core_area_um2,64944.2
afbin,die_area_um2,67344.2
afbin,excepted_endpoints,2325
afbin,exceptions,13
afbin,hold_slack_ns,0.008472
afbin,max_delays_ns,6.818
afbin,pairs_per_lane_kcycle,333
afbin,period_ns,0.909
afbin,power_mw,96.7437
afbin,setup_slack_ns,0.019895
afbin,synth_cells,105521
afbin,timed_endpoints,78814
afbin,wire_length_um,1.12517e+06
