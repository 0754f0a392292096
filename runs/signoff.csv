name,figure,value
fde,bench_block_cycles,642.8
fde,bench_first_block_cycles,1933
fde,bench_latency_cycles,624
fde,cell_area_um2,701140
fde,core_area_um2,3.45269e+06
fde,die_area_um2,3.5359e+06
fde,excepted_endpoints,3704
fde,exceptions,12
fde,hold_slack_ns,0.049341
fde,max_delays_ns,52.121
fde,period_ns,12.121
fde,power_mw,133.563
fde,setup_slack_ns,-1.53392
fde,synth_cells,63471
fde,timed_endpoints,45663
fde,wire_length_um,3.21088e+06
fde_final,bench_block_cycles,642.8
fde_final,bench_first_block_cycles,1934
fde_final,bench_latency_cycles,626
fde_final,cell_area_um2,710192
fde_final,core_area_um2,3.45269e+06
fde_final,die_area_um2,3.5359e+06
fde_final,excepted_endpoints,4146
fde_final,exceptions,12
fde_final,hold_slack_ns,0.031318
fde_final,max_delays_ns,52.121
fde_final,period_ns,12.121
fde_final,power_mw,131.858
fde_final,setup_slack_ns,-1.54026
fde_final,synth_cells,62288
fde_final,timed_endpoints,49023
fde_final,wire_length_um,3.05855e+06
