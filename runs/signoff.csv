name,figure,value
fea_lane,bench_idle_end_ns,2242
fea_lane,bench_idle_start_ns,162
fea_lane,bench_throughput_pct,100
fea_lane,cell_area_um2,5823.69
fea_lane,core_area_um2,10307.9
fea_lane,die_area_um2,10757.8
fea_lane,excepted_endpoints,103
fea_lane,exceptions,19
fea_lane,hold_slack_ns,0.010298
fea_lane,max_delays_ns,1.6463
fea_lane,period_ns,0.8
fea_lane,power_mw,50.488
fea_lane,setup_slack_ns,0.026517
fea_lane,synth_cells,31064
fea_lane,timed_endpoints,34652
fea_lane,wire_length_um,207241
milarite_fea,bench_idle_end_ns,2242
milarite_fea,bench_idle_start_ns,162
milarite_fea,bench_throughput_pct,100
milarite_fea,cell_area_um2,7177.53
milarite_fea,core_area_um2,124624
milarite_fea,die_area_um2,206734
milarite_fea,excepted_endpoints,6556
milarite_fea,exceptions,27
milarite_fea,hold_slack_ns,0.006532
milarite_fea,max_delays_ns,15.2463
milarite_fea,period_ns,0.8
milarite_fea,power_mw,515.357
milarite_fea,setup_slack_ns,0
milarite_fea,synth_cells,19142
milarite_fea,timed_endpoints,38246
milarite_fea,wire_length_um,1.62761e+06
