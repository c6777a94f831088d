name,figure,value
partition,bench_core_cycles,46.74
partition,bench_header_cycles,12.85
partition,cell_area_um2,2549.31
partition,core_area_um2,7329.44
partition,die_area_um2,7708.52
partition,excepted_endpoints,0
partition,exceptions,4
partition,hold_slack_ns,0.004365
partition,period_ns,1.2412
partition,power_mw,19.4796
partition,setup_slack_ns,0.003533
partition,synth_cells,19177
partition,timed_endpoints,7508
partition,wire_length_um,117173
