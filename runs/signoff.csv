name,figure,value
palermo_peq,bench_pulse_cycles,58389
palermo_peq,cell_area_um2,833719
palermo_peq,core_area_um2,3.21394e+06
palermo_peq,die_area_um2,3.29377e+06
palermo_peq,excepted_endpoints,396
palermo_peq,exceptions,14
palermo_peq,hold_slack_ns,0.067945
palermo_peq,max_delays_ns,8.333
palermo_peq,period_ns,8.333
palermo_peq,power_mw,53.7088
palermo_peq,setup_slack_ns,0.150109
palermo_peq,synth_cells,46406
palermo_peq,timed_endpoints,30531
palermo_peq,wire_length_um,2.97237e+06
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
