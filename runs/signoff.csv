name,figure,value
fde,bench_block_cycles,642.8
fde,bench_first_block_cycles,1932
fde,bench_latency_cycles,623
fde,cell_area_um2,724815
fde,core_area_um2,3.45269e+06
fde,die_area_um2,3.5359e+06
fde,excepted_endpoints,3606
fde,exceptions,12
fde,hold_slack_ns,0.074411
fde,max_delays_ns,52.121
fde,period_ns,12.121
fde,power_mw,135.703
fde,setup_slack_ns,-0.219682
fde,synth_cells,63236
fde,timed_endpoints,45725
fde,wire_length_um,3.17102e+06
fde_final,bench_block_cycles,642.8
fde_final,bench_first_block_cycles,1935
fde_final,bench_latency_cycles,626
fde_final,cell_area_um2,802939
fde_final,core_area_um2,3.45269e+06
fde_final,die_area_um2,3.5359e+06
fde_final,excepted_endpoints,3848
fde_final,exceptions,12
fde_final,hold_slack_ns,0.041956
fde_final,max_delays_ns,52.121
fde_final,period_ns,12.121
fde_final,power_mw,141.361
fde_final,setup_slack_ns,-1.43772
fde_final,synth_cells,70033
fde_final,timed_endpoints,49289
fde_final,wire_length_um,3.70212e+06
