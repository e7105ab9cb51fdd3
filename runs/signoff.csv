name,figure,value
brx_chip,bench_msym_per_s,20
brx_chip,bench_traffic_end_ns,1.10993e+06
brx_chip,bench_traffic_start_ns,38934
brx_chip,cell_area_um2,1.35523e+06
brx_chip,core_area_um2,3.4282e+06
brx_chip,die_area_um2,6.64608e+06
brx_chip,excepted_endpoints,303
brx_chip,exceptions,18
brx_chip,hold_slack_ns,0.050945
brx_chip,max_delays_ns,8.333
brx_chip,multicycles,3
brx_chip,period_ns,8.333
brx_chip,power_mw,105.268
brx_chip,setup_slack_ns,0.006589
brx_chip,synth_cells,129181
brx_chip,timed_endpoints,52878
brx_chip,wire_length_um,4.84973e+06
