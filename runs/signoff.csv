name,figure,value
dundalk_kpr,bench_iteration_interval_cycles,4
dundalk_kpr,bench_relocation_loop_cycles,28
dundalk_kpr,cell_area_um2,1.07582e+06
dundalk_kpr,core_area_um2,6.04755e+06
dundalk_kpr,die_area_um2,6.15681e+06
dundalk_kpr,excepted_endpoints,284
dundalk_kpr,exceptions,14
dundalk_kpr,hold_slack_ns,0.018899
dundalk_kpr,max_delays_ns,48.333
dundalk_kpr,period_ns,8.333
dundalk_kpr,power_mw,36.0572
dundalk_kpr,setup_slack_ns,0.285106
dundalk_kpr,synth_cells,42108
dundalk_kpr,timed_endpoints,37134
dundalk_kpr,wire_length_um,4.85475e+06
dundalk_kpr_eco,bench_iteration_interval_cycles,4
dundalk_kpr_eco,bench_relocation_loop_cycles,28
dundalk_kpr_eco,cell_area_um2,1.09073e+06
dundalk_kpr_eco,core_area_um2,6.04755e+06
dundalk_kpr_eco,die_area_um2,6.15681e+06
dundalk_kpr_eco,excepted_endpoints,284
dundalk_kpr_eco,exceptions,14
dundalk_kpr_eco,hold_slack_ns,0.02104
dundalk_kpr_eco,max_delays_ns,48.333
dundalk_kpr_eco,period_ns,8.333
dundalk_kpr_eco,power_mw,37.0732
dundalk_kpr_eco,setup_slack_ns,0.29699
dundalk_kpr_eco,synth_cells,42108
dundalk_kpr_eco,timed_endpoints,37134
dundalk_kpr_eco,wire_length_um,4.8877e+06
