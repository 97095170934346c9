name,figure,value
rob,bench_bank_writes_per_cycle,1
rob,bench_head_latency_cycles,13
rob,bench_lone_domain_headers_per_cycle,0.5
rob,bench_multi_domain_headers_per_cycle,1
rob,cell_area_um2,2605.59
rob,core_area_um2,67567.5
rob,die_area_um2,67567.5
rob,excepted_endpoints,4
rob,exceptions,4
rob,hold_slack_ns,0.002756
rob,max_delays_ns,0.909
rob,period_ns,0.909
rob,power_mw,240.297
rob,setup_slack_ns,0.015006
rob,synth_cells,11766
rob,timed_endpoints,18732
rob,wire_length_um,556149
rob_bank,bench_bank_writes_per_cycle,1
rob_bank,bench_head_latency_cycles,13
rob_bank,bench_lone_domain_headers_per_cycle,0.5
rob_bank,bench_multi_domain_headers_per_cycle,1
rob_bank,cell_area_um2,1958.4
rob_bank,core_area_um2,7748.28
rob_bank,die_area_um2,8135.41
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.002227
rob_bank,period_ns,0.909
rob_bank,power_mw,50.2451
rob_bank,setup_slack_ns,0.005468
rob_bank,synth_cells,9360
rob_bank,timed_endpoints,14204
rob_bank,wire_length_um,133692
rob_release,bench_bank_writes_per_cycle,1
rob_release,bench_head_latency_cycles,13
rob_release,bench_lone_domain_headers_per_cycle,0.5
rob_release,bench_multi_domain_headers_per_cycle,1
rob_release,cell_area_um2,6833.82
rob_release,core_area_um2,14383.2
rob_release,die_area_um2,14989.5
rob_release,excepted_endpoints,0
rob_release,exceptions,2
rob_release,hold_slack_ns,0.001065
rob_release,period_ns,0.909
rob_release,power_mw,26.3409
rob_release,setup_slack_ns,0.000289
rob_release,synth_cells,42995
rob_release,timed_endpoints,32074
rob_release,wire_length_um,444498
