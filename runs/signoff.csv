name,figure,value
cqe,bench_latency_cycles,6
cqe,bench_port_interval_cycles,1
cqe,bench_task_interval_cycles,4
cqe,cell_area_um2,10138.3
cqe,core_area_um2,34603.8
cqe,die_area_um2,36251.7
cqe,excepted_endpoints,6690
cqe,exceptions,18
cqe,hold_slack_ns,0.008702
cqe,max_delays_ns,19.918
cqe,period_ns,1.111
cqe,power_mw,107.431
cqe,setup_slack_ns,0.010298
cqe,synth_cells,53495
cqe,timed_endpoints,55736
cqe,wire_length_um,573158
