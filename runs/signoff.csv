name,figure,value
fallback_port,bench_switched_gcells_per_s,0.7812
fallback_port,bench_window_end_ns,4655.3
fallback_port,bench_window_start_ns,3155.3
fallback_port,cell_area_um2,9762.48
fallback_port,core_area_um2,17934.6
fallback_port,die_area_um2,19110.3
fallback_port,excepted_endpoints,4036
fallback_port,exceptions,28
fallback_port,hold_slack_ns,0.008198
fallback_port,max_delays_ns,4.7289
fallback_port,period_ns,0.8889
fallback_port,power_mw,37.7839
fallback_port,setup_slack_ns,0.007467
fallback_port,synth_cells,56054
fallback_port,timed_endpoints,81400
fallback_port,wire_length_um,328495
fallback_switch,bench_switched_gcells_per_s,0.7812
fallback_switch,bench_window_end_ns,4655.3
fallback_switch,bench_window_start_ns,3155.3
fallback_switch,cell_area_um2,9438.83
fallback_switch,core_area_um2,367883
fallback_switch,die_area_um2,374382
fallback_switch,excepted_endpoints,1284
fallback_switch,exceptions,18
fallback_switch,hold_slack_ns,-0.281004
fallback_switch,max_delays_ns,7.0167
fallback_switch,period_ns,0.8889
fallback_switch,power_mw,403.809
fallback_switch,setup_slack_ns,-5.58586
fallback_switch,synth_cells,32361
fallback_switch,timed_endpoints,85914
fallback_switch,wire_length_um,2.53661e+06
