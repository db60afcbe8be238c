name,figure,value
fcrsp_sched,bench_ersp_frame_cycles,7
fcrsp_sched,bench_idle_latency_cycles,10
fcrsp_sched,bench_rsp_frame_cycles,5
fcrsp_sched,bench_workload_end_ns,9414
fcrsp_sched,bench_workload_start_ns,4056.7
fcrsp_sched,cell_area_um2,17466.1
fcrsp_sched,core_area_um2,46378.4
fcrsp_sched,die_area_um2,48809.2
fcrsp_sched,excepted_endpoints,446
fcrsp_sched,exceptions,15
fcrsp_sched,hold_slack_ns,0.008724
fcrsp_sched,max_delays_ns,1.136
fcrsp_sched,period_ns,1.136
fcrsp_sched,power_mw,81.4309
fcrsp_sched,setup_slack_ns,0.026576
fcrsp_sched,synth_cells,95146
fcrsp_sched,timed_endpoints,92412
fcrsp_sched,wire_length_um,996465
