name,figure,value
dpa_partition,bench_bytes_per_cycle,24
dpa_partition,bench_drain_cycles,22
dpa_partition,bench_probe_latency_after,19
dpa_partition,bench_probe_latency_before,28
dpa_partition,bench_run_cycles,14387
dpa_partition,cell_area_um2,6875.08
dpa_partition,core_area_um2,17206.9
dpa_partition,die_area_um2,18361.9
dpa_partition,excepted_endpoints,0
dpa_partition,exceptions,2
dpa_partition,hold_slack_ns,0.009201
dpa_partition,period_ns,1.176
dpa_partition,power_mw,43.3618
dpa_partition,setup_slack_ns,0.129439
dpa_partition,synth_cells,34863
dpa_partition,timed_endpoints,41368
dpa_partition,wire_length_um,263620
dpa_top,bench_bytes_per_cycle,24
dpa_top,bench_drain_cycles,22
dpa_top,bench_probe_latency_after,19
dpa_top,bench_probe_latency_before,28
dpa_top,bench_run_cycles,14387
dpa_top,cell_area_um2,6333.86
dpa_top,core_area_um2,95100.5
dpa_top,die_area_um2,97091.3
dpa_top,excepted_endpoints,198
dpa_top,exceptions,4
dpa_top,hold_slack_ns,0.000213
dpa_top,period_ns,1.176
dpa_top,power_mw,219
dpa_top,setup_slack_ns,0.006163
dpa_top,synth_cells,28790
dpa_top,timed_endpoints,29710
dpa_top,wire_length_um,713977
