name,figure,value
fde,bench_block_cycles,642.8
fde,bench_first_block_cycles,1933
fde,bench_latency_cycles,624
fde,cell_area_um2,590827
fde,core_area_um2,3.23862e+06
fde,die_area_um2,3.32012e+06
fde,excepted_endpoints,3694
fde,exceptions,12
fde,hold_slack_ns,0.001012
fde,max_delays_ns,52.121
fde,period_ns,12.121
fde,power_mw,123.331
fde,setup_slack_ns,-3.13613
fde,synth_cells,54593
fde,timed_endpoints,45655
fde,wire_length_um,2.81331e+06
