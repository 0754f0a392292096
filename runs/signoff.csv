name,figure,value
fde,bench_block_cycles,642.8
fde,bench_first_block_cycles,1933
fde,bench_latency_cycles,624
fde,cell_area_um2,687937
fde,core_area_um2,3.55591e+06
fde,die_area_um2,3.64138e+06
fde,excepted_endpoints,3724
fde,exceptions,12
fde,hold_slack_ns,0.018449
fde,max_delays_ns,52.121
fde,period_ns,12.121
fde,power_mw,131.82
fde,setup_slack_ns,-7.40454
fde,synth_cells,95691
fde,timed_endpoints,45688
fde,wire_length_um,3.63634e+06
