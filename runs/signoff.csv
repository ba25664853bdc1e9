name,figure,value
palermo_peq,bench_pulse_cycles,111921
palermo_peq,cell_area_um2,832254
palermo_peq,core_area_um2,3.19724e+06
palermo_peq,die_area_um2,3.27686e+06
palermo_peq,excepted_endpoints,398
palermo_peq,exceptions,14
palermo_peq,hold_slack_ns,0.003163
palermo_peq,max_delays_ns,8.333
palermo_peq,period_ns,8.333
palermo_peq,setup_slack_ns,-0.88072
palermo_peq,synth_cells,45958
palermo_peq,timed_endpoints,30332
palermo_peq,wire_length_um,2.95383e+06
