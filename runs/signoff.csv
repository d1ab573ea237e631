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
