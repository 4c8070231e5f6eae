name,figure,value
ovp_lane,bench_mpps,125
ovp_lane,cell_area_um2,6457.57
ovp_lane,core_area_um2,14946.5
ovp_lane,die_area_um2,15211.8
ovp_lane,excepted_endpoints,1634
ovp_lane,exceptions,11
ovp_lane,hold_slack_ns,0.005864
ovp_lane,max_delays_ns,1.7
ovp_lane,period_ns,1
ovp_lane,power_mw,27.7892
ovp_lane,setup_slack_ns,0.019163
ovp_lane,synth_cells,27449
ovp_lane,timed_endpoints,41931
ovp_lane,wire_length_um,330186
ovp_lane_eco,bench_drop_stream_mpps,125
ovp_lane_eco,bench_drops_counted,70002
ovp_lane_eco,bench_mpps,125
ovp_lane_eco,cell_area_um2,6513.47
ovp_lane_eco,core_area_um2,14946.5
ovp_lane_eco,die_area_um2,15211.8
ovp_lane_eco,excepted_endpoints,1634
ovp_lane_eco,exceptions,11
ovp_lane_eco,hold_slack_ns,0.003762
ovp_lane_eco,max_delays_ns,1.7
ovp_lane_eco,period_ns,1
ovp_lane_eco,power_mw,27.6869
ovp_lane_eco,setup_slack_ns,0.001624
ovp_lane_eco,synth_cells,27834
ovp_lane_eco,timed_endpoints,42089
ovp_lane_eco,wire_length_um,335790
ovp_lane_fast,bench_drop_stream_mpps,137.5
ovp_lane_fast,bench_drops_counted,70001
ovp_lane_fast,bench_mpps,137.5
ovp_lane_fast,cell_area_um2,6521.47
ovp_lane_fast,core_area_um2,14946.5
ovp_lane_fast,die_area_um2,15211.8
ovp_lane_fast,excepted_endpoints,1640
ovp_lane_fast,exceptions,11
ovp_lane_fast,hold_slack_ns,0.006834
ovp_lane_fast,max_delays_ns,1.518
ovp_lane_fast,period_ns,0.909
ovp_lane_fast,power_mw,30.5385
ovp_lane_fast,setup_slack_ns,0.021537
ovp_lane_fast,synth_cells,27865
ovp_lane_fast,timed_endpoints,42092
ovp_lane_fast,wire_length_um,327625
ovp_map_cache,bench_cycles,25322
ovp_map_cache,bench_lookup_latency_cycles,8
ovp_map_cache,bench_mpps,500
ovp_map_cache,cell_area_um2,2356.87
ovp_map_cache,core_area_um2,23340.2
ovp_map_cache,die_area_um2,23674.1
ovp_map_cache,excepted_endpoints,2152
ovp_map_cache,exceptions,11
ovp_map_cache,hold_slack_ns,0.008908
ovp_map_cache,max_delays_ns,1.7
ovp_map_cache,period_ns,1
ovp_map_cache,power_mw,68.4595
ovp_map_cache,setup_slack_ns,0.031896
ovp_map_cache,synth_cells,9786
ovp_map_cache,timed_endpoints,15476
ovp_map_cache,wire_length_um,366514
ovp_map_cache_fast,bench_cycles,26478
ovp_map_cache_fast,bench_lookup_latency_cycles,7
ovp_map_cache_fast,bench_mpps,550
ovp_map_cache_fast,cell_area_um2,2375.04
ovp_map_cache_fast,core_area_um2,23340.2
ovp_map_cache_fast,die_area_um2,23674.1
ovp_map_cache_fast,excepted_endpoints,2150
ovp_map_cache_fast,exceptions,11
ovp_map_cache_fast,hold_slack_ns,0.002109
ovp_map_cache_fast,max_delays_ns,1.518
ovp_map_cache_fast,period_ns,0.909
ovp_map_cache_fast,power_mw,74.9417
ovp_map_cache_fast,setup_slack_ns,0.015477
ovp_map_cache_fast,synth_cells,9963
ovp_map_cache_fast,timed_endpoints,15475
ovp_map_cache_fast,wire_length_um,367728
taiko_ovp,bench_latency_cycles,26
taiko_ovp,bench_mpps,500
taiko_ovp,cell_area_um2,3907.48
taiko_ovp,core_area_um2,39242.8
taiko_ovp,die_area_um2,103056
taiko_ovp,excepted_endpoints,234
taiko_ovp,exceptions,11
taiko_ovp,hold_slack_ns,0.01073
taiko_ovp,max_delays_ns,1
taiko_ovp,period_ns,1
taiko_ovp,power_mw,189.862
taiko_ovp,setup_slack_ns,0.112373
taiko_ovp,synth_cells,17255
taiko_ovp,timed_endpoints,25753
taiko_ovp,wire_length_um,235784
taiko_ovp_eco,bench_latency_cycles,26
taiko_ovp_eco,bench_mpps,500
taiko_ovp_eco,cell_area_um2,3907.48
taiko_ovp_eco,core_area_um2,39242.8
taiko_ovp_eco,die_area_um2,103056
taiko_ovp_eco,excepted_endpoints,234
taiko_ovp_eco,exceptions,11
taiko_ovp_eco,hold_slack_ns,0.01073
taiko_ovp_eco,max_delays_ns,1
taiko_ovp_eco,period_ns,1
taiko_ovp_eco,power_mw,189.438
taiko_ovp_eco,setup_slack_ns,0.11064
taiko_ovp_eco,synth_cells,17255
taiko_ovp_eco,timed_endpoints,25753
taiko_ovp_eco,wire_length_um,235784
taiko_ovp_fast,bench_latency_cycles,26
taiko_ovp_fast,bench_mpps,550.1
taiko_ovp_fast,cell_area_um2,3960.66
taiko_ovp_fast,core_area_um2,39242.8
taiko_ovp_fast,die_area_um2,103056
taiko_ovp_fast,excepted_endpoints,234
taiko_ovp_fast,exceptions,11
taiko_ovp_fast,hold_slack_ns,0.009643
taiko_ovp_fast,max_delays_ns,0.909
taiko_ovp_fast,period_ns,0.909
taiko_ovp_fast,power_mw,208.433
taiko_ovp_fast,setup_slack_ns,0.101393
taiko_ovp_fast,synth_cells,17100
taiko_ovp_fast,timed_endpoints,25753
taiko_ovp_fast,wire_length_um,238289
