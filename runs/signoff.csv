name,figure,value
fea_lane,bench_idle_end_ns,2242
fea_lane,bench_idle_start_ns,162
fea_lane,bench_throughput_pct,100
fea_lane,cell_area_um2,6009.25
fea_lane,core_area_um2,10307.9
fea_lane,die_area_um2,10757.8
fea_lane,excepted_endpoints,90
fea_lane,exceptions,18
fea_lane,hold_slack_ns,0.011952
fea_lane,max_delays_ns,1.6463
fea_lane,period_ns,0.8
fea_lane,power_mw,50.0459
fea_lane,setup_slack_ns,-0.057375
fea_lane,synth_cells,30368
fea_lane,timed_endpoints,34484
fea_lane,wire_length_um,206494
