name,figure,value
cluster,bench_core_cycles,46.74
cluster,bench_header_cycles,12.85
cluster,cell_area_um2,3287.89
cluster,core_area_um2,115598
cluster,die_area_um2,117071
cluster,excepted_endpoints,16
cluster,exceptions,14
cluster,hold_slack_ns,0.011948
cluster,max_delays_ns,13.7236
cluster,period_ns,1.2412
cluster,power_mw,159.351
cluster,setup_slack_ns,0.001199
cluster,synth_cells,18311
cluster,timed_endpoints,13083
cluster,wire_length_um,453121
partition,bench_core_cycles,46.74
partition,bench_header_cycles,12.85
partition,cell_area_um2,2438.43
partition,core_area_um2,7329.44
partition,die_area_um2,7708.52
partition,excepted_endpoints,0
partition,exceptions,4
partition,hold_slack_ns,0.006713
partition,period_ns,1.2412
partition,power_mw,19.4376
partition,setup_slack_ns,0.017448
partition,synth_cells,19177
partition,timed_endpoints,7508
partition,wire_length_um,116504
