name,figure,value
cxb,bench_read_gbps,28.8
cxb,bench_read_latency_cycles,9
cxb,bench_write_gbps,31.49
cxb,bench_write_latency_cycles,9
cxb,cell_area_um2,11260.8
cxb,core_area_um2,42020.6
cxb,die_area_um2,43846.9
cxb,excepted_endpoints,6
cxb,exceptions,8
cxb,hold_slack_ns,0.01813
cxb,max_delays_ns,0.888889
cxb,period_ns,0.888889
cxb,power_mw,77.869
cxb,setup_slack_ns,0.118168
cxb,synth_cells,63531
cxb,timed_endpoints,84697
cxb,wire_length_um,755345
cxb_eco,bench_read_gbps,28.8
cxb_eco,bench_read_latency_cycles,9
cxb_eco,bench_write_gbps,31.49
cxb_eco,bench_write_latency_cycles,9
cxb_eco,cell_area_um2,11260.8
cxb_eco,core_area_um2,42020.6
cxb_eco,die_area_um2,43846.9
cxb_eco,excepted_endpoints,6
cxb_eco,exceptions,8
cxb_eco,hold_slack_ns,0.017509
cxb_eco,max_delays_ns,0.888889
cxb_eco,period_ns,0.888889
cxb_eco,power_mw,77.84
cxb_eco,setup_slack_ns,0.06706
cxb_eco,synth_cells,63257
cxb_eco,timed_endpoints,84712
cxb_eco,wire_length_um,756130
