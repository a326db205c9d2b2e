name,figure,value
fde,bench_cycles,151657
fde,bench_evals_per_lane_cycle,0.6246
fde,cell_area_um2,990280
fde,core_area_um2,3.71184e+06
fde,die_area_um2,3.73374e+06
fde,excepted_endpoints,0
fde,exceptions,1
fde,hold_slack_ns,0.082168
fde,period_ns,8.7
fde,power_mw,78.4351
fde,setup_slack_ns,0.817753
fde,synth_cells,47977
fde,timed_endpoints,46276
fde,wire_length_um,4.62332e+06
