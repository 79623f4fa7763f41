name,figure,value
cxb,bench_read_gbps,28.8
cxb,bench_read_latency_cycles,9
cxb,bench_write_gbps,31.49
cxb,bench_write_latency_cycles,9
cxb,cell_area_um2,11255.7
cxb,core_area_um2,42020.6
cxb,die_area_um2,43846.9
cxb,excepted_endpoints,6
cxb,exceptions,8
cxb,hold_slack_ns,0.018763
cxb,max_delays_ns,0.888889
cxb,period_ns,0.888889
cxb,power_mw,78.3513
cxb,setup_slack_ns,0.082873
cxb,synth_cells,64037
cxb,timed_endpoints,84727
cxb,wire_length_um,765085
