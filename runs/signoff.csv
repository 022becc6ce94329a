name,figure,value
mrg_engine,bench_cycles,20977
mrg_engine,bench_elements_per_lane_cycle,1
mrg_engine,bench_port_latency_cycles,15
mrg_engine,cell_area_um2,5710.85
mrg_engine,core_area_um2,20784.3
mrg_engine,die_area_um2,21523.3
mrg_engine,excepted_endpoints,0
mrg_engine,exceptions,2
mrg_engine,hold_slack_ns,0.007437
mrg_engine,period_ns,0.909
mrg_engine,power_mw,70.2032
mrg_engine,setup_slack_ns,0.00293
mrg_engine,synth_cells,35095
mrg_engine,timed_endpoints,31806
mrg_engine,wire_length_um,287532
tolima_mrg,bench_cycles,20977
tolima_mrg,bench_elements_per_lane_cycle,1
tolima_mrg,bench_port_latency_cycles,15
tolima_mrg,cell_area_um2,3878.6
tolima_mrg,core_area_um2,103976
tolima_mrg,die_area_um2,104677
tolima_mrg,excepted_endpoints,324
tolima_mrg,exceptions,17
tolima_mrg,hold_slack_ns,0.01
tolima_mrg,max_delays_ns,7.587
tolima_mrg,period_ns,0.909
tolima_mrg,power_mw,316.64
tolima_mrg,setup_slack_ns,0.026918
tolima_mrg,synth_cells,22402
tolima_mrg,timed_endpoints,22069
tolima_mrg,wire_length_um,256105
