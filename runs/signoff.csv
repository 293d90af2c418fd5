name,figure,value
cqe,bench_latency_cycles,6
cqe,bench_port_interval_cycles,1
cqe,bench_task_interval_cycles,4
cqe,cell_area_um2,10017.6
cqe,core_area_um2,34535.7
cqe,die_area_um2,36181.7
cqe,excepted_endpoints,6606
cqe,exceptions,18
cqe,hold_slack_ns,-0.656108
cqe,max_delays_ns,19.918
cqe,period_ns,1.111
cqe,power_mw,107.413
cqe,setup_slack_ns,-0.021812
cqe,synth_cells,53046
cqe,timed_endpoints,55062
cqe,wire_length_um,622353
