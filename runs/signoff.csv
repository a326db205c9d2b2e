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
fde-125,bench_cycles,151657
fde-125,bench_evals_per_lane_cycle,0.6246
fde-125,cell_area_um2,951214
fde-125,core_area_um2,3.71184e+06
fde-125,die_area_um2,3.73374e+06
fde-125,excepted_endpoints,0
fde-125,exceptions,1
fde-125,hold_slack_ns,0.043143
fde-125,period_ns,8
fde-125,power_mw,66.7247
fde-125,setup_slack_ns,0.466296
fde-125,synth_cells,42203
fde-125,timed_endpoints,48467
fde-125,wire_length_um,4.39458e+06
fde-compact,bench_cycles,151657
fde-compact,bench_evals_per_lane_cycle,0.6246
fde-compact,cell_area_um2,966571
fde-compact,core_area_um2,3.05132e+06
fde-compact,die_area_um2,3.07188e+06
fde-compact,excepted_endpoints,0
fde-compact,exceptions,1
fde-compact,hold_slack_ns,0.068082
fde-compact,period_ns,8
fde-compact,power_mw,67.7494
fde-compact,setup_slack_ns,0.39739
fde-compact,synth_cells,42203
fde-compact,timed_endpoints,48467
fde-compact,wire_length_um,4.23289e+06
fde-filled,bench_cycles,151657
fde-filled,bench_evals_per_lane_cycle,0.6246
fde-filled,cell_area_um2,990280
fde-filled,core_area_um2,3.71184e+06
fde-filled,die_area_um2,3.73374e+06
fde-filled,excepted_endpoints,0
fde-filled,exceptions,1
fde-filled,hold_slack_ns,0.082168
fde-filled,period_ns,8.7
fde-filled,power_mw,78.4351
fde-filled,setup_slack_ns,0.817753
fde-filled,synth_cells,47977
fde-filled,timed_endpoints,46276
fde-filled,wire_length_um,4.62332e+06
fde-large,bench_cycles,151657
fde-large,bench_evals_per_lane_cycle,0.6246
fde-large,cell_area_um2,974549
fde-large,core_area_um2,3.71184e+06
fde-large,die_area_um2,3.73374e+06
fde-large,excepted_endpoints,0
fde-large,exceptions,1
fde-large,hold_slack_ns,0.111686
fde-large,period_ns,8.7
fde-large,power_mw,64.6623
fde-large,setup_slack_ns,0.42164
fde-large,synth_cells,42132
fde-large,timed_endpoints,48505
fde-large,wire_length_um,4.59671e+06
fde-lowpower,bench_cycles,151657
fde-lowpower,bench_evals_per_lane_cycle,0.6246
fde-lowpower,cell_area_um2,956739
fde-lowpower,core_area_um2,3.71184e+06
fde-lowpower,die_area_um2,3.73374e+06
fde-lowpower,excepted_endpoints,0
fde-lowpower,exceptions,1
fde-lowpower,hold_slack_ns,0.053292
fde-lowpower,period_ns,8.7
fde-lowpower,power_mw,62.2758
fde-lowpower,setup_slack_ns,1.05247
fde-lowpower,synth_cells,42148
fde-lowpower,timed_endpoints,48467
fde-lowpower,wire_length_um,4.55707e+06
fde-metal-eco,bench_cycles,151657
fde-metal-eco,bench_evals_per_lane_cycle,0.6246
fde-metal-eco,cell_area_um2,967084
fde-metal-eco,core_area_um2,3.71184e+06
fde-metal-eco,die_area_um2,3.73374e+06
fde-metal-eco,excepted_endpoints,0
fde-metal-eco,exceptions,1
fde-metal-eco,hold_slack_ns,0.018351
fde-metal-eco,period_ns,8
fde-metal-eco,power_mw,67.9958
fde-metal-eco,setup_slack_ns,0.371856
fde-metal-eco,synth_cells,42203
fde-metal-eco,timed_endpoints,48467
fde-metal-eco,wire_length_um,4.50234e+06
fde-spare,bench_cycles,151657
fde-spare,bench_evals_per_lane_cycle,0.6246
fde-spare,cell_area_um2,967084
fde-spare,core_area_um2,3.71184e+06
fde-spare,die_area_um2,3.73374e+06
fde-spare,excepted_endpoints,0
fde-spare,exceptions,1
fde-spare,hold_slack_ns,0.018351
fde-spare,period_ns,8
fde-spare,power_mw,67.9956
fde-spare,setup_slack_ns,0.371856
fde-spare,synth_cells,42203
fde-spare,timed_endpoints,48467
fde-spare,wire_length_um,4.50183e+06
