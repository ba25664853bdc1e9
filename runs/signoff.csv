name,figure,value
palermo_peq,bench_pulse_cycles,58404
palermo_peq,cell_area_um2,830692
palermo_peq,core_area_um2,3.21394e+06
palermo_peq,die_area_um2,3.29377e+06
palermo_peq,excepted_endpoints,416
palermo_peq,exceptions,18
palermo_peq,hold_slack_ns,0.092716
palermo_peq,max_delays_ns,8.333
palermo_peq,period_ns,8.333
palermo_peq,power_mw,23.2375
palermo_peq,setup_slack_ns,0.077985
palermo_peq,synth_cells,47046
palermo_peq,timed_endpoints,31268
palermo_peq,wire_length_um,3.01171e+06
palermo_peq_eco,bench_pulse_cycles,58389
palermo_peq_eco,cell_area_um2,837502
palermo_peq_eco,core_area_um2,3.21394e+06
palermo_peq_eco,die_area_um2,3.29377e+06
palermo_peq_eco,excepted_endpoints,396
palermo_peq_eco,exceptions,14
palermo_peq_eco,hold_slack_ns,0.066889
palermo_peq_eco,max_delays_ns,8.333
palermo_peq_eco,period_ns,8.333
palermo_peq_eco,power_mw,53.8848
palermo_peq_eco,setup_slack_ns,0.143058
palermo_peq_eco,synth_cells,46195
palermo_peq_eco,timed_endpoints,30611
palermo_peq_eco,wire_length_um,3.00735e+06
