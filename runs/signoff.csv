name,figure,value
rt_array,bench_cycles,7497
rt_array,bench_idle_from_ns,301.1
rt_array,bench_idle_to_ns,2385.1
rt_array,bench_node_port_pct,97.7
rt_array,bench_window_from_ns,543.9
rt_array,bench_window_to_ns,2627.9
rt_array,cell_area_um2,10345.6
rt_array,core_area_um2,161855
rt_array,die_area_um2,162402
rt_array,excepted_endpoints,20
rt_array,exceptions,14
rt_array,hold_slack_ns,0.005448
rt_array,max_delays_ns,1.0417
rt_array,period_ns,1.04167
rt_array,power_mw,124.513
rt_array,setup_slack_ns,0.002443
rt_array,synth_cells,30601
rt_array,timed_endpoints,101237
rt_array,wire_length_um,1.36503e+06
rt_tile,bench_cycles,7497
rt_tile,bench_idle_from_ns,301.1
rt_tile,bench_idle_to_ns,2385.1
rt_tile,bench_node_port_pct,97.7
rt_tile,bench_window_from_ns,543.9
rt_tile,bench_window_to_ns,2627.9
rt_tile,cell_area_um2,8335.78
rt_tile,core_area_um2,14744.2
rt_tile,die_area_um2,15284.5
rt_tile,excepted_endpoints,0
rt_tile,exceptions,2
rt_tile,hold_slack_ns,0.00312
rt_tile,period_ns,1.04167
rt_tile,power_mw,13.5738
rt_tile,setup_slack_ns,0.00737
rt_tile,synth_cells,43071
rt_tile,timed_endpoints,39546
rt_tile,wire_length_um,323245
