name,figure,value
rsc_slice-a0,bench_backlog_stall_cycles,124
rsc_slice-a0,bench_cycles,14584
rsc_slice-a0,bench_idle_end_ns,7750
rsc_slice-a0,bench_idle_start_ns,856
rsc_slice-a0,bench_inorder_latency_cycles,12
rsc_slice-a0,bench_segments_per_cycle,1
rsc_slice-a0,bench_workload_end_ns,16583.5
rsc_slice-a0,bench_workload_start_ns,497.5
rsc_slice-a0,cell_area_um2,6418.2
rsc_slice-a0,core_area_um2,16334.6
rsc_slice-a0,die_area_um2,16615.4
rsc_slice-a0,excepted_endpoints,0
rsc_slice-a0,exceptions,2
rsc_slice-a0,hold_slack_ns,0.008071
rsc_slice-a0,period_ns,1.149
rsc_slice-a0,power_mw,41.0033
rsc_slice-a0,setup_slack_ns,0.006112
rsc_slice-a0,synth_cells,45203
rsc_slice-a0,timed_endpoints,26576
rsc_slice-a0,wire_length_um,301463
