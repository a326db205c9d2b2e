name,figure,value
fde,bench_cycles,151651
fde,bench_evals_per_lane_cycle,0.6247
fde,cell_area_um2,955160
fde,core_area_um2,3.71184e+06
fde,die_area_um2,3.73374e+06
fde,excepted_endpoints,0
fde,exceptions,1
fde,hold_slack_ns,0.072258
fde,period_ns,8.7
fde,power_mw,76.8062
fde,setup_slack_ns,0.118442
fde,synth_cells,46021
fde,timed_endpoints,44923
fde,wire_length_um,4.35054e+06
