name,figure,value
brx_chip,bench_msym_per_s,20
brx_chip,bench_traffic_end_ns,1.10993e+06
brx_chip,bench_traffic_start_ns,38934
brx_chip,cell_area_um2,1.3447e+06
brx_chip,core_area_um2,3.4282e+06
brx_chip,die_area_um2,6.64608e+06
brx_chip,excepted_endpoints,305
brx_chip,exceptions,18
brx_chip,hold_slack_ns,0.050648
brx_chip,max_delays_ns,8.333
brx_chip,multicycles,3
brx_chip,period_ns,8.333
brx_chip,power_mw,103.583
brx_chip,setup_slack_ns,0.013795
brx_chip,synth_cells,128661
brx_chip,timed_endpoints,52229
brx_chip,wire_length_um,4.81728e+06
