name,figure,value
srch,bench_cell_cycles,1169
srch,cell_area_um2,744780
srch,core_area_um2,2.19818e+06
srch,die_area_um2,2.26424e+06
srch,excepted_endpoints,3190
srch,exceptions,8
srch,hold_slack_ns,0.073163
srch,max_delays_ns,58.138
srch,period_ns,8.138
srch,power_mw,37.1699
srch,setup_slack_ns,0.681873
srch,synth_cells,33258
srch,timed_endpoints,29745
srch,wire_length_um,2.06102e+06
srch-eco,bench_cell_cycles,1169
srch-eco,cell_area_um2,750637
srch-eco,core_area_um2,2.19818e+06
srch-eco,die_area_um2,2.26424e+06
srch-eco,excepted_endpoints,3190
srch-eco,exceptions,8
srch-eco,hold_slack_ns,0.073206
srch-eco,max_delays_ns,58.138
srch-eco,period_ns,8.138
srch-eco,power_mw,36.6832
srch-eco,setup_slack_ns,0.681873
srch-eco,synth_cells,33613
srch-eco,timed_endpoints,29751
srch-eco,wire_length_um,2.06631e+06
srch_compact,bench_cell_cycles,1169
srch_compact,cell_area_um2,747781
srch_compact,core_area_um2,1.86534e+06
srch_compact,die_area_um2,1.92622e+06
srch_compact,excepted_endpoints,3190
srch_compact,exceptions,8
srch_compact,hold_slack_ns,0.07948
srch_compact,max_delays_ns,58.138
srch_compact,period_ns,8.138
srch_compact,power_mw,36.3968
srch_compact,setup_slack_ns,0.696603
srch_compact,synth_cells,33613
srch_compact,timed_endpoints,29751
srch_compact,wire_length_um,1.96129e+06
srch_lp,bench_cell_cycles,1169
srch_lp,cell_area_um2,746165
srch_lp,core_area_um2,1.86534e+06
srch_lp,die_area_um2,1.92622e+06
srch_lp,excepted_endpoints,3190
srch_lp,exceptions,8
srch_lp,hold_slack_ns,0.088657
srch_lp,max_delays_ns,58.138
srch_lp,period_ns,8.138
srch_lp,power_mw,31.7374
srch_lp,setup_slack_ns,0.698066
srch_lp,synth_cells,33872
srch_lp,timed_endpoints,29205
srch_lp,wire_length_um,2.10387e+06
srch_lp-fix,bench_cell_cycles,1169
srch_lp-fix,cell_area_um2,746314
srch_lp-fix,core_area_um2,1.86534e+06
srch_lp-fix,die_area_um2,1.92622e+06
srch_lp-fix,excepted_endpoints,3190
srch_lp-fix,exceptions,8
srch_lp-fix,hold_slack_ns,0.088657
srch_lp-fix,max_delays_ns,58.138
srch_lp-fix,period_ns,8.138
srch_lp-fix,power_mw,31.7375
srch_lp-fix,setup_slack_ns,0.698066
srch_lp-fix,synth_cells,33884
srch_lp-fix,timed_endpoints,29205
srch_lp-fix,wire_length_um,2.10432e+06
