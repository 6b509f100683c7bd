name,figure,value
sapodilla_eq,bench_phasor_latency,41
sapodilla_eq,bench_re_latency,18
sapodilla_eq,bench_re_per_kcycle,2000
sapodilla_eq,cell_area_um2,19253.1
sapodilla_eq,core_area_um2,46873.1
sapodilla_eq,die_area_um2,48875.8
sapodilla_eq,excepted_endpoints,1773
sapodilla_eq,exceptions,27
sapodilla_eq,hold_slack_ns,0.005795
sapodilla_eq,max_delays_ns,16.017
sapodilla_eq,period_ns,1.017
sapodilla_eq,power_mw,73.2276
sapodilla_eq,setup_slack_ns,0.009118
sapodilla_eq,synth_cells,130189
sapodilla_eq,timed_endpoints,61462
sapodilla_eq,wire_length_um,620727
