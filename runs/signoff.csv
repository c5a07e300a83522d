name,figure,value
lzc_lane,cell_area_um2,6435.32
lzc_lane,core_area_um2,27171.8
lzc_lane,die_area_um2,27171.8
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,4
lzc_lane,hold_slack_ns,0.007137
lzc_lane,period_ns,0.909
lzc_lane,power_mw,37.6082
lzc_lane,setup_slack_ns,0.022064
lzc_lane,synth_cells,34455
lzc_lane,timed_endpoints,35954
lzc_lane,wire_length_um,522069
lzc_lane_eco,cell_area_um2,6505.55
lzc_lane_eco,core_area_um2,27171.8
lzc_lane_eco,die_area_um2,27171.8
lzc_lane_eco,excepted_endpoints,0
lzc_lane_eco,exceptions,4
lzc_lane_eco,hold_slack_ns,0.007135
lzc_lane_eco,period_ns,0.909
lzc_lane_eco,power_mw,37.7464
lzc_lane_eco,setup_slack_ns,0.01132
lzc_lane_eco,synth_cells,34956
lzc_lane_eco,timed_endpoints,36162
lzc_lane_eco,wire_length_um,525619
lzc_top,bench_compress_mbps,35203
lzc_top,bench_decompress_mbps,35203
lzc_top,bench_read_latency_cycles,26
lzc_top,cell_area_um2,8644.19
lzc_top,core_area_um2,73080.1
lzc_top,die_area_um2,313261
lzc_top,excepted_endpoints,598
lzc_top,exceptions,17
lzc_top,hold_slack_ns,0.007502
lzc_top,max_delays_ns,10.909
lzc_top,period_ns,0.909
lzc_top,power_mw,344.041
lzc_top,setup_slack_ns,0.015059
lzc_top,synth_cells,16332
lzc_top,timed_endpoints,40367
lzc_top,wire_length_um,2.18951e+06
lzc_top_eco,bench_compress_mbps,35203
lzc_top_eco,bench_decompress_mbps,35203
lzc_top_eco,bench_read_latency_cycles,26
lzc_top_eco,cell_area_um2,8674.05
lzc_top_eco,core_area_um2,73080.1
lzc_top_eco,die_area_um2,313261
lzc_top_eco,excepted_endpoints,598
lzc_top_eco,exceptions,17
lzc_top_eco,hold_slack_ns,0.007502
lzc_top_eco,max_delays_ns,10.909
lzc_top_eco,period_ns,0.909
lzc_top_eco,power_mw,345.346
lzc_top_eco,setup_slack_ns,0.005615
lzc_top_eco,synth_cells,16484
lzc_top_eco,timed_endpoints,40515
lzc_top_eco,wire_length_um,2.19537e+06
