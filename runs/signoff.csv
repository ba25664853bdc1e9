name,figure,value
palermo_peq,bench_pulse_cycles,58389
palermo_peq,cell_area_um2,831189
palermo_peq,core_area_um2,3.21394e+06
palermo_peq,die_area_um2,3.29377e+06
palermo_peq,excepted_endpoints,402
palermo_peq,exceptions,14
palermo_peq,hold_slack_ns,0.091243
palermo_peq,max_delays_ns,8.333
palermo_peq,period_ns,8.333
palermo_peq,power_mw,53.0317
palermo_peq,setup_slack_ns,0.108741
palermo_peq,synth_cells,46406
palermo_peq,timed_endpoints,30534
palermo_peq,wire_length_um,2.95852e+06
