name,figure,value
lpm_lane,bench_snapshot_cycles,132394
lpm_lane,cell_area_um2,2914.26
lpm_lane,core_area_um2,10861.5
lpm_lane,die_area_um2,10976.5
lpm_lane,excepted_endpoints,0
lpm_lane,exceptions,4
lpm_lane,hold_slack_ns,0.007783
lpm_lane,period_ns,0.941
lpm_lane,power_mw,32.6163
lpm_lane,setup_slack_ns,0.007087
lpm_lane,synth_cells,18384
lpm_lane,timed_endpoints,11915
lpm_lane,wire_length_um,136200
lpm_lane_kit,bench_snapshot_cycles,132393
lpm_lane_kit,cell_area_um2,3526.99
lpm_lane_kit,core_area_um2,10861.5
lpm_lane_kit,die_area_um2,10976.5
lpm_lane_kit,excepted_endpoints,0
lpm_lane_kit,exceptions,4
lpm_lane_kit,hold_slack_ns,0.011389
lpm_lane_kit,period_ns,0.941
lpm_lane_kit,power_mw,33.5088
lpm_lane_kit,setup_slack_ns,0.015424
lpm_lane_kit,synth_cells,18384
lpm_lane_kit,timed_endpoints,11915
lpm_lane_kit,wire_length_um,149875
lpm_top,bench_snapshot_cycles,132393
lpm_top,cell_area_um2,5535.85
lpm_top,core_area_um2,130953
lpm_top,die_area_um2,132534
lpm_top,excepted_endpoints,396
lpm_top,exceptions,16
lpm_top,hold_slack_ns,0.006722
lpm_top,max_delays_ns,13.441
lpm_top,period_ns,0.941
lpm_top,power_mw,269.289
lpm_top,setup_slack_ns,0.086907
lpm_top,synth_cells,22560
lpm_top,timed_endpoints,34470
lpm_top,wire_length_um,359437
lpm_top_eco1,bench_snapshot_cycles,132393
lpm_top_eco1,cell_area_um2,6743.77
lpm_top_eco1,core_area_um2,130953
lpm_top_eco1,die_area_um2,132534
lpm_top_eco1,excepted_endpoints,404
lpm_top_eco1,exceptions,16
lpm_top_eco1,hold_slack_ns,0.009887
lpm_top_eco1,max_delays_ns,13.441
lpm_top_eco1,period_ns,0.941
lpm_top_eco1,power_mw,276.553
lpm_top_eco1,setup_slack_ns,0.04668
lpm_top_eco1,synth_cells,22580
lpm_top_eco1,timed_endpoints,34500
lpm_top_eco1,wire_length_um,372972
lpm_top_kit,bench_snapshot_cycles,132393
lpm_top_kit,cell_area_um2,6738.85
lpm_top_kit,core_area_um2,130953
lpm_top_kit,die_area_um2,132534
lpm_top_kit,excepted_endpoints,396
lpm_top_kit,exceptions,16
lpm_top_kit,hold_slack_ns,0.010244
lpm_top_kit,max_delays_ns,13.441
lpm_top_kit,period_ns,0.941
lpm_top_kit,power_mw,276.541
lpm_top_kit,setup_slack_ns,0.049191
lpm_top_kit,synth_cells,22560
lpm_top_kit,timed_endpoints,34470
lpm_top_kit,wire_length_um,372730
lpm_top_r2,bench_snapshot_cycles,132393
lpm_top_r2,cell_area_um2,4953.51
lpm_top_r2,core_area_um2,130953
lpm_top_r2,die_area_um2,132534
lpm_top_r2,excepted_endpoints,436
lpm_top_r2,exceptions,16
lpm_top_r2,hold_slack_ns,0.011167
lpm_top_r2,max_delays_ns,13.441
lpm_top_r2,period_ns,0.941
lpm_top_r2,power_mw,278.311
lpm_top_r2,setup_slack_ns,0.04047
lpm_top_r2,synth_cells,23822
lpm_top_r2,timed_endpoints,34646
lpm_top_r2,wire_length_um,385745
