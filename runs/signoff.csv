name,figure,value
vqm,bench_dram_read_gbps,144
vqm,bench_dram_write_gbps,144
vqm,bench_egress_gbps,287.8
vqm,bench_grant_latency_cycles,13
vqm,bench_ingress_gbps,288
vqm,cell_area_um2,26456.4
vqm,core_area_um2,102876
vqm,die_area_um2,105834
vqm,excepted_endpoints,190
vqm,exceptions,10
vqm,hold_slack_ns,-0.121595
vqm,max_delays_ns,0.888889
vqm,period_ns,0.888889
vqm,power_mw,206.277
vqm,setup_slack_ns,-1.13341
vqm,synth_cells,161041
vqm,timed_endpoints,188317
vqm,wire_length_um,2.64757e+06
