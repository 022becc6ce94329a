name,figure,value
mrg_engine,bench_cycles,20977
mrg_engine,bench_elements_per_lane_cycle,1
mrg_engine,bench_port_latency_cycles,15
mrg_engine,cell_area_um2,6260.39
mrg_engine,core_area_um2,20784.3
mrg_engine,die_area_um2,21523.3
mrg_engine,excepted_endpoints,0
mrg_engine,exceptions,2
mrg_engine,hold_slack_ns,-0.008035
mrg_engine,period_ns,0.909
mrg_engine,power_mw,70.0981
mrg_engine,setup_slack_ns,0.005737
mrg_engine,synth_cells,35095
mrg_engine,timed_endpoints,31076
mrg_engine,wire_length_um,279649
