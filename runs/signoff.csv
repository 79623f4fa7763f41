name,figure,value
cxb,bench_read_gbps,28.82
cxb,bench_read_latency_cycles,9
cxb,bench_read_pair_gbps,30.52
cxb,bench_write_gbps,28.8
cxb,bench_write_latency_cycles,9
cxb,bench_write_xoff_cycles,0
cxb,cell_area_um2,11898.4
cxb,core_area_um2,42020.6
cxb,die_area_um2,43846.9
cxb,excepted_endpoints,6
cxb,exceptions,8
cxb,hold_slack_ns,0.018296
cxb,max_delays_ns,0.888889
cxb,period_ns,0.888889
cxb,power_mw,80.6232
cxb,setup_slack_ns,0.086848
cxb,synth_cells,67562
cxb,timed_endpoints,87535
cxb,wire_length_um,801680
