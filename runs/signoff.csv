name,figure,value
sapodilla_eq,bench_phasor_latency,41
sapodilla_eq,bench_re_latency,18
sapodilla_eq,bench_re_per_kcycle,2000
sapodilla_eq,cell_area_um2,19097.2
sapodilla_eq,core_area_um2,46873.1
sapodilla_eq,die_area_um2,48875.8
sapodilla_eq,excepted_endpoints,1807
sapodilla_eq,exceptions,27
sapodilla_eq,hold_slack_ns,0.003295
sapodilla_eq,max_delays_ns,16.017
sapodilla_eq,period_ns,1.017
sapodilla_eq,power_mw,73.265
sapodilla_eq,setup_slack_ns,0.007143
sapodilla_eq,synth_cells,131022
sapodilla_eq,timed_endpoints,63181
sapodilla_eq,wire_length_um,629955
sapodilla_eq_resync,bench_phasor_latency,41
sapodilla_eq_resync,bench_re_latency,18
sapodilla_eq_resync,bench_re_per_kcycle,2000
sapodilla_eq_resync,cell_area_um2,19097.2
sapodilla_eq_resync,core_area_um2,46873.1
sapodilla_eq_resync,die_area_um2,48875.8
sapodilla_eq_resync,excepted_endpoints,1807
sapodilla_eq_resync,exceptions,27
sapodilla_eq_resync,hold_slack_ns,0.003295
sapodilla_eq_resync,max_delays_ns,16.017
sapodilla_eq_resync,period_ns,1.017
sapodilla_eq_resync,power_mw,73.265
sapodilla_eq_resync,setup_slack_ns,0.007143
sapodilla_eq_resync,synth_cells,131022
sapodilla_eq_resync,timed_endpoints,63181
sapodilla_eq_resync,wire_length_um,629955
