name,figure,value
fde,bench_block_cycles,642.8
fde,bench_first_block_cycles,1933
fde,bench_latency_cycles,624
fde,cell_area_um2,668416
fde,core_area_um2,3.55591e+06
fde,die_area_um2,3.64138e+06
fde,excepted_endpoints,3648
fde,exceptions,12
fde,hold_slack_ns,-0.008948
fde,max_delays_ns,52.121
fde,period_ns,12.121
fde,power_mw,131.537
fde,setup_slack_ns,-3.22964
fde,synth_cells,95691
fde,timed_endpoints,45650
fde,wire_length_um,3.5787e+06
