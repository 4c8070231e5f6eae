name,figure,value
ovp_lane,bench_mpps,125
ovp_lane,cell_area_um2,6434.39
ovp_lane,core_area_um2,14946.5
ovp_lane,die_area_um2,15211.8
ovp_lane,excepted_endpoints,1638
ovp_lane,exceptions,11
ovp_lane,hold_slack_ns,0.006215
ovp_lane,max_delays_ns,1.7
ovp_lane,period_ns,1
ovp_lane,power_mw,27.9061
ovp_lane,setup_slack_ns,0.020555
ovp_lane,synth_cells,27555
ovp_lane,timed_endpoints,41933
ovp_lane,wire_length_um,329299
ovp_lane_eco,bench_drop_stream_mpps,125
ovp_lane_eco,bench_drops_counted,70002
ovp_lane_eco,bench_mpps,125
ovp_lane_eco,cell_area_um2,6473.27
ovp_lane_eco,core_area_um2,14946.5
ovp_lane_eco,die_area_um2,15211.8
ovp_lane_eco,excepted_endpoints,1638
ovp_lane_eco,exceptions,11
ovp_lane_eco,hold_slack_ns,0.006155
ovp_lane_eco,max_delays_ns,1.7
ovp_lane_eco,period_ns,1
ovp_lane_eco,power_mw,27.7714
ovp_lane_eco,setup_slack_ns,0.007015
ovp_lane_eco,synth_cells,27785
ovp_lane_eco,timed_endpoints,42091
ovp_lane_eco,wire_length_um,335121
ovp_lane_fast,bench_drop_stream_mpps,137.5
ovp_lane_fast,bench_drops_counted,70001
ovp_lane_fast,bench_mpps,137.5
ovp_lane_fast,cell_area_um2,6436.3
ovp_lane_fast,core_area_um2,14946.5
ovp_lane_fast,die_area_um2,15211.8
ovp_lane_fast,excepted_endpoints,1642
ovp_lane_fast,exceptions,11
ovp_lane_fast,hold_slack_ns,0.005637
ovp_lane_fast,max_delays_ns,1.518
ovp_lane_fast,period_ns,0.909
ovp_lane_fast,power_mw,30.1808
ovp_lane_fast,setup_slack_ns,0.035134
ovp_lane_fast,synth_cells,27858
ovp_lane_fast,timed_endpoints,42093
ovp_lane_fast,wire_length_um,325324
ovp_map_cache,bench_cycles,25322
ovp_map_cache,bench_lookup_latency_cycles,8
ovp_map_cache,bench_mpps,500
ovp_map_cache,cell_area_um2,2384.73
ovp_map_cache,core_area_um2,23340.2
ovp_map_cache,die_area_um2,23674.1
ovp_map_cache,excepted_endpoints,2152
ovp_map_cache,exceptions,11
ovp_map_cache,hold_slack_ns,0.013296
ovp_map_cache,max_delays_ns,1.7
ovp_map_cache,period_ns,1
ovp_map_cache,power_mw,68.2813
ovp_map_cache,setup_slack_ns,0.014259
ovp_map_cache,synth_cells,9773
ovp_map_cache,timed_endpoints,15476
ovp_map_cache,wire_length_um,363565
ovp_map_cache_fast,bench_cycles,26478
ovp_map_cache_fast,bench_lookup_latency_cycles,7
ovp_map_cache_fast,bench_mpps,550
ovp_map_cache_fast,cell_area_um2,2374.82
ovp_map_cache_fast,core_area_um2,23340.2
ovp_map_cache_fast,die_area_um2,23674.1
ovp_map_cache_fast,excepted_endpoints,2152
ovp_map_cache_fast,exceptions,11
ovp_map_cache_fast,hold_slack_ns,0.016051
ovp_map_cache_fast,max_delays_ns,1.518
ovp_map_cache_fast,period_ns,0.909
ovp_map_cache_fast,power_mw,74.8271
ovp_map_cache_fast,setup_slack_ns,0.012315
ovp_map_cache_fast,synth_cells,9981
ovp_map_cache_fast,timed_endpoints,15476
ovp_map_cache_fast,wire_length_um,369658
taiko_ovp,bench_latency_cycles,26
taiko_ovp,bench_mpps,500
taiko_ovp,cell_area_um2,4074.44
taiko_ovp,core_area_um2,39242.8
taiko_ovp,die_area_um2,103056
taiko_ovp,excepted_endpoints,234
taiko_ovp,exceptions,11
taiko_ovp,hold_slack_ns,0.013125
taiko_ovp,max_delays_ns,1
taiko_ovp,period_ns,1
taiko_ovp,power_mw,190.417
taiko_ovp,setup_slack_ns,0.087692
taiko_ovp,synth_cells,17255
taiko_ovp,timed_endpoints,25753
taiko_ovp,wire_length_um,239906
taiko_ovp_eco,bench_latency_cycles,26
taiko_ovp_eco,bench_mpps,500
taiko_ovp_eco,cell_area_um2,4074.44
taiko_ovp_eco,core_area_um2,39242.8
taiko_ovp_eco,die_area_um2,103056
taiko_ovp_eco,excepted_endpoints,234
taiko_ovp_eco,exceptions,11
taiko_ovp_eco,hold_slack_ns,0.013125
taiko_ovp_eco,max_delays_ns,1
taiko_ovp_eco,period_ns,1
taiko_ovp_eco,power_mw,189.862
taiko_ovp_eco,setup_slack_ns,0.087692
taiko_ovp_eco,synth_cells,17255
taiko_ovp_eco,timed_endpoints,25753
taiko_ovp_eco,wire_length_um,239906
taiko_ovp_fast,bench_latency_cycles,26
taiko_ovp_fast,bench_mpps,550.1
taiko_ovp_fast,cell_area_um2,3881.88
taiko_ovp_fast,core_area_um2,39242.8
taiko_ovp_fast,die_area_um2,103056
taiko_ovp_fast,excepted_endpoints,234
taiko_ovp_fast,exceptions,11
taiko_ovp_fast,hold_slack_ns,0.011637
taiko_ovp_fast,max_delays_ns,0.909
taiko_ovp_fast,period_ns,0.909
taiko_ovp_fast,power_mw,206.757
taiko_ovp_fast,setup_slack_ns,0.103848
taiko_ovp_fast,synth_cells,17100
taiko_ovp_fast,timed_endpoints,25753
taiko_ovp_fast,wire_length_um,239878
