name,figure,value
fcrsp_sched,bench_ersp_frame_cycles,7
fcrsp_sched,bench_idle_latency_cycles,10
fcrsp_sched,bench_rsp_frame_cycles,5
fcrsp_sched,bench_workload_end_ns,9414
fcrsp_sched,bench_workload_start_ns,4056.7
fcrsp_sched,cell_area_um2,17574.4
fcrsp_sched,core_area_um2,46378.4
fcrsp_sched,die_area_um2,48809.2
fcrsp_sched,excepted_endpoints,446
fcrsp_sched,exceptions,15
fcrsp_sched,hold_slack_ns,0.000561
fcrsp_sched,max_delays_ns,1.136
fcrsp_sched,period_ns,1.136
fcrsp_sched,power_mw,81.6493
fcrsp_sched,setup_slack_ns,0.013341
fcrsp_sched,synth_cells,95941
fcrsp_sched,timed_endpoints,92784
fcrsp_sched,wire_length_um,1.03508e+06
fcrsp_sched_b0,b0_touched_pct,1.09587
fcrsp_sched_b0,bench_ersp_frame_cycles,7
fcrsp_sched_b0,bench_idle_latency_cycles,10
fcrsp_sched_b0,bench_rsp_frame_cycles,5
fcrsp_sched_b0,bench_workload_end_ns,9414
fcrsp_sched_b0,bench_workload_start_ns,4056.7
fcrsp_sched_b0,cell_area_um2,17723.3
fcrsp_sched_b0,core_area_um2,46378.4
fcrsp_sched_b0,die_area_um2,48809.2
fcrsp_sched_b0,excepted_endpoints,446
fcrsp_sched_b0,exceptions,15
fcrsp_sched_b0,hold_slack_ns,0.003341
fcrsp_sched_b0,max_delays_ns,1.136
fcrsp_sched_b0,period_ns,1.136
fcrsp_sched_b0,power_mw,81.7054
fcrsp_sched_b0,setup_slack_ns,0.010858
fcrsp_sched_b0,synth_cells,95941
fcrsp_sched_b0,timed_endpoints,92784
fcrsp_sched_b0,wire_length_um,1.0409e+06
