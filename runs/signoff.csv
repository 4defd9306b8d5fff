name,figure,value
srch,bench_cell_cycles,1169
srch,cell_area_um2,741133
srch,core_area_um2,2.19818e+06
srch,die_area_um2,2.26424e+06
srch,excepted_endpoints,3190
srch,exceptions,8
srch,hold_slack_ns,0.067592
srch,max_delays_ns,58.138
srch,period_ns,8.138
srch,power_mw,37.0679
srch,setup_slack_ns,0.748114
srch,synth_cells,33325
srch,timed_endpoints,29723
srch,wire_length_um,2.09923e+06
