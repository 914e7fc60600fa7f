name,figure,value
grodno_tc,bench_latency_cycles,11
grodno_tc,bench_throughput_gbps,272.05
grodno_tc,bench_workload_cycles,3463
grodno_tc,cell_area_um2,6762.22
grodno_tc,core_area_um2,19211.3
grodno_tc,die_area_um2,19852.3
grodno_tc,excepted_endpoints,338
grodno_tc,exceptions,28
grodno_tc,hold_slack_ns,0.010183
grodno_tc,latency_spread_cycles,0
grodno_tc,max_delays_ns,10.941
grodno_tc,period_ns,0.941
grodno_tc,power_mw,84.3361
grodno_tc,setup_slack_ns,0.00515
grodno_tc,synth_cells,33134
grodno_tc,timed_endpoints,23582
grodno_tc,wire_length_um,283255
grodno_tc_eco1,bench_latency_cycles,11
grodno_tc_eco1,bench_throughput_gbps,272.05
grodno_tc_eco1,bench_workload_cycles,3463
grodno_tc_eco1,cell_area_um2,6739.88
grodno_tc_eco1,core_area_um2,19211.3
grodno_tc_eco1,die_area_um2,19852.3
grodno_tc_eco1,excepted_endpoints,338
grodno_tc_eco1,exceptions,28
grodno_tc_eco1,hold_slack_ns,0.010621
grodno_tc_eco1,latency_spread_cycles,0
grodno_tc_eco1,max_delays_ns,10.941
grodno_tc_eco1,period_ns,0.941
grodno_tc_eco1,power_mw,84.5674
grodno_tc_eco1,setup_slack_ns,0.004667
grodno_tc_eco1,synth_cells,32851
grodno_tc_eco1,timed_endpoints,23514
grodno_tc_eco1,wire_length_um,279058
