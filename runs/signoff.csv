name,figure,value
mrg_engine,bench_cycles,20974
mrg_engine,bench_elements_per_lane_cycle,1
mrg_engine,bench_port_latency_cycles,13
mrg_engine,cell_area_um2,5825.31
mrg_engine,core_area_um2,20784.3
mrg_engine,die_area_um2,21523.3
mrg_engine,excepted_endpoints,0
mrg_engine,exceptions,2
mrg_engine,hold_slack_ns,0.006842
mrg_engine,period_ns,0.909
mrg_engine,power_mw,70.3135
mrg_engine,setup_slack_ns,0.011551
mrg_engine,synth_cells,34884
mrg_engine,timed_endpoints,33578
mrg_engine,wire_length_um,295613
tolima_mrg,bench_cycles,20974
tolima_mrg,bench_elements_per_lane_cycle,1
tolima_mrg,bench_port_latency_cycles,13
tolima_mrg,cell_area_um2,3885.06
tolima_mrg,core_area_um2,103995
tolima_mrg,die_area_um2,104696
tolima_mrg,excepted_endpoints,324
tolima_mrg,exceptions,17
tolima_mrg,hold_slack_ns,0.010705
tolima_mrg,max_delays_ns,7.587
tolima_mrg,period_ns,0.909
tolima_mrg,power_mw,316.325
tolima_mrg,setup_slack_ns,0.053438
tolima_mrg,synth_cells,22520
tolima_mrg,timed_endpoints,22091
tolima_mrg,wire_length_um,253504
