name,figure,value
lzc_lane,cell_area_um2,6366.84
lzc_lane,core_area_um2,27171.8
lzc_lane,die_area_um2,27171.8
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,4
lzc_lane,hold_slack_ns,0.007039
lzc_lane,period_ns,0.909
lzc_lane,power_mw,37.691
lzc_lane,setup_slack_ns,0.035751
lzc_lane,synth_cells,34185
lzc_lane,timed_endpoints,35692
lzc_lane,wire_length_um,529934
