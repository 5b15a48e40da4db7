name,figure,value
frr_lane,bench_mheaders_per_s,4184
frr_lane,cell_area_um2,3910.88
frr_lane,core_area_um2,13661.1
frr_lane,die_area_um2,14201.2
frr_lane,excepted_endpoints,0
frr_lane,exceptions,2
frr_lane,hold_slack_ns,0.00429
frr_lane,period_ns,0.941
frr_lane,power_mw,38.0684
frr_lane,setup_slack_ns,0.060651
frr_lane,synth_cells,17361
frr_lane,timed_endpoints,28452
frr_lane,wire_length_um,215144
frr_lane-b,bench_mheaders_per_s,4184
frr_lane-b,cell_area_um2,3912.66
frr_lane-b,core_area_um2,13661.1
frr_lane-b,die_area_um2,14201.2
frr_lane-b,excepted_endpoints,0
frr_lane-b,exceptions,2
frr_lane-b,hold_slack_ns,0.001209
frr_lane-b,period_ns,0.941
frr_lane-b,power_mw,40.8812
frr_lane-b,setup_slack_ns,0.034237
frr_lane-b,synth_cells,17364
frr_lane-b,timed_endpoints,28456
frr_lane-b,wire_length_um,215482
imlay_frr,bench_mheaders_per_s,4184
imlay_frr,cell_area_um2,3156.02
imlay_frr,core_area_um2,101546
imlay_frr,die_area_um2,102952
imlay_frr,excepted_endpoints,10627
imlay_frr,exceptions,30
imlay_frr,hold_slack_ns,0.005007
imlay_frr,max_delays_ns,8.191
imlay_frr,period_ns,0.941
imlay_frr,power_mw,216.854
imlay_frr,setup_slack_ns,0.022491
imlay_frr,synth_cells,14849
imlay_frr,timed_endpoints,27882
imlay_frr,wire_length_um,331368
imlay_frr-eco,bench_mheaders_per_s,4184
imlay_frr-eco,cell_area_um2,3215.78
imlay_frr-eco,core_area_um2,101546
imlay_frr-eco,die_area_um2,102952
imlay_frr-eco,excepted_endpoints,11020
imlay_frr-eco,exceptions,30
imlay_frr-eco,hold_slack_ns,0.002347
imlay_frr-eco,max_delays_ns,8.191
imlay_frr-eco,period_ns,0.941
imlay_frr-eco,power_mw,217.023
imlay_frr-eco,setup_slack_ns,0.020286
imlay_frr-eco,synth_cells,15232
imlay_frr-eco,timed_endpoints,28158
imlay_frr-eco,wire_length_um,343709
imlay_frr-lane-b,bench_mheaders_per_s,4184
imlay_frr-lane-b,cell_area_um2,3223.59
imlay_frr-lane-b,core_area_um2,101546
imlay_frr-lane-b,die_area_um2,102952
imlay_frr-lane-b,excepted_endpoints,11020
imlay_frr-lane-b,exceptions,30
imlay_frr-lane-b,hold_slack_ns,0.002401
imlay_frr-lane-b,max_delays_ns,8.191
imlay_frr-lane-b,period_ns,0.941
imlay_frr-lane-b,power_mw,196.68
imlay_frr-lane-b,setup_slack_ns,0.017325
imlay_frr-lane-b,synth_cells,15297
imlay_frr-lane-b,timed_endpoints,28190
imlay_frr-lane-b,wire_length_um,344030
imlay_frr-power,bench_mheaders_per_s,4184
imlay_frr-power,cell_area_um2,3223.38
imlay_frr-power,core_area_um2,101546
imlay_frr-power,die_area_um2,102952
imlay_frr-power,excepted_endpoints,11020
imlay_frr-power,exceptions,30
imlay_frr-power,hold_slack_ns,0.002407
imlay_frr-power,max_delays_ns,8.191
imlay_frr-power,period_ns,0.941
imlay_frr-power,power_mw,174.221
imlay_frr-power,setup_slack_ns,0.020229
imlay_frr-power,synth_cells,15297
imlay_frr-power,timed_endpoints,28190
imlay_frr-power,wire_length_um,344011
imlay_frr-reset,bench_mheaders_per_s,4184
imlay_frr-reset,cell_area_um2,3226.48
imlay_frr-reset,core_area_um2,101546
imlay_frr-reset,die_area_um2,102952
imlay_frr-reset,excepted_endpoints,11020
imlay_frr-reset,exceptions,30
imlay_frr-reset,hold_slack_ns,0.00238
imlay_frr-reset,max_delays_ns,8.191
imlay_frr-reset,period_ns,0.941
imlay_frr-reset,power_mw,174.224
imlay_frr-reset,setup_slack_ns,0.019969
imlay_frr-reset,synth_cells,15307
imlay_frr-reset,timed_endpoints,28202
imlay_frr-reset,wire_length_um,344650
