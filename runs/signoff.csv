name,figure,value
frr_lane,bench_mheaders_per_s,4184
frr_lane,cell_area_um2,3957.45
frr_lane,core_area_um2,13661.1
frr_lane,die_area_um2,14201.2
frr_lane,excepted_endpoints,0
frr_lane,exceptions,2
frr_lane,hold_slack_ns,0.005922
frr_lane,period_ns,0.941
frr_lane,power_mw,38.2522
frr_lane,setup_slack_ns,0.064664
frr_lane,synth_cells,17361
frr_lane,timed_endpoints,28452
frr_lane,wire_length_um,221609
