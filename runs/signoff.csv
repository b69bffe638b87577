name,figure,value
dundalk_kpr,bench_iteration_interval_cycles,4
dundalk_kpr,bench_relocation_loop_cycles,28
dundalk_kpr,cell_area_um2,1.09787e+06
dundalk_kpr,core_area_um2,6.04755e+06
dundalk_kpr,die_area_um2,6.15681e+06
dundalk_kpr,excepted_endpoints,440
dundalk_kpr,exceptions,14
dundalk_kpr,hold_slack_ns,0.038504
dundalk_kpr,max_delays_ns,48.333
dundalk_kpr,period_ns,8.333
dundalk_kpr,power_mw,37.2207
dundalk_kpr,setup_slack_ns,0.308556
dundalk_kpr,synth_cells,41930
dundalk_kpr,timed_endpoints,37462
dundalk_kpr,wire_length_um,4.72091e+06
dundalk_kpr_a1,bench_iteration_interval_cycles,4
dundalk_kpr_a1,bench_relocation_loop_cycles,28
dundalk_kpr_a1,cell_area_um2,1.1133e+06
dundalk_kpr_a1,core_area_um2,6.04755e+06
dundalk_kpr_a1,die_area_um2,6.15681e+06
dundalk_kpr_a1,excepted_endpoints,444
dundalk_kpr_a1,exceptions,14
dundalk_kpr_a1,hold_slack_ns,0.050183
dundalk_kpr_a1,max_delays_ns,48.333
dundalk_kpr_a1,period_ns,8.333
dundalk_kpr_a1,power_mw,38.3574
dundalk_kpr_a1,setup_slack_ns,0.168404
dundalk_kpr_a1,synth_cells,42074
dundalk_kpr_a1,timed_endpoints,37470
dundalk_kpr_a1,wire_length_um,4.76625e+06
dundalk_kpr_eco,bench_iteration_interval_cycles,4
dundalk_kpr_eco,bench_relocation_loop_cycles,28
dundalk_kpr_eco,cell_area_um2,1.1133e+06
dundalk_kpr_eco,core_area_um2,6.04755e+06
dundalk_kpr_eco,die_area_um2,6.15681e+06
dundalk_kpr_eco,excepted_endpoints,440
dundalk_kpr_eco,exceptions,14
dundalk_kpr_eco,hold_slack_ns,0.050183
dundalk_kpr_eco,max_delays_ns,48.333
dundalk_kpr_eco,period_ns,8.333
dundalk_kpr_eco,power_mw,38.3506
dundalk_kpr_eco,setup_slack_ns,0.160514
dundalk_kpr_eco,synth_cells,41930
dundalk_kpr_eco,timed_endpoints,37462
dundalk_kpr_eco,wire_length_um,4.7629e+06
