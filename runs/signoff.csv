name,figure,value
pcu,bench_cull_rate,1
pcu,bench_drain_rate,2
pcu,bench_idle_empty_from_ns,1862
pcu,bench_idle_empty_to_ns,2395.3
pcu,bench_idle_stalled_from_ns,2694.8
pcu,bench_idle_stalled_to_ns,3228.1
pcu,bench_latency_cycles,13
pcu,bench_load_from_ns,437.3
pcu,bench_load_to_ns,1774
pcu,cell_area_um2,13841.6
pcu,core_area_um2,42658.3
pcu,die_area_um2,43594.5
pcu,excepted_endpoints,2802
pcu,exceptions,12
pcu,hold_slack_ns,0.008282
pcu,max_delays_ns,9.27192
pcu,period_ns,0.8888
pcu,power_mw,96.879
pcu,setup_slack_ns,0.027069
pcu,standard_cell_power_mw,58.1722
pcu,synth_cells,93122
pcu,timed_endpoints,56493
pcu,wire_length_um,700985
