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
rsc_slice-a0,timed_endpoints,32873
rsc_slice-a0,wire_length_um,301463
rsc_slice-b0,bench_backlog_stall_cycles,124
rsc_slice-b0,bench_cycles,14584
rsc_slice-b0,bench_idle_end_ns,7750
rsc_slice-b0,bench_idle_start_ns,856
rsc_slice-b0,bench_inorder_latency_cycles,12
rsc_slice-b0,bench_segments_per_cycle,1
rsc_slice-b0,bench_workload_end_ns,16583.5
rsc_slice-b0,bench_workload_start_ns,497.5
rsc_slice-b0,cell_area_um2,6425.68
rsc_slice-b0,core_area_um2,16334.6
rsc_slice-b0,die_area_um2,16615.4
rsc_slice-b0,eco_touched_pct,1.27945
rsc_slice-b0,excepted_endpoints,0
rsc_slice-b0,exceptions,2
rsc_slice-b0,hold_slack_ns,0.010021
rsc_slice-b0,period_ns,1.111
rsc_slice-b0,power_mw,41.8401
rsc_slice-b0,setup_slack_ns,0.03391
rsc_slice-b0,synth_cells,45203
rsc_slice-b0,timed_endpoints,32873
rsc_slice-b0,wire_length_um,301438
rsc_top-a0,bench_backlog_stall_cycles,124
rsc_top-a0,bench_cycles,14584
rsc_top-a0,bench_idle_end_ns,7750
rsc_top-a0,bench_idle_start_ns,856
rsc_top-a0,bench_inorder_latency_cycles,12
rsc_top-a0,bench_segments_per_cycle,1
rsc_top-a0,bench_workload_end_ns,16583.5
rsc_top-a0,bench_workload_start_ns,497.5
rsc_top-a0,cell_area_um2,3429.23
rsc_top-a0,core_area_um2,148227
rsc_top-a0,die_area_um2,150155
rsc_top-a0,excepted_endpoints,52
rsc_top-a0,exceptions,10
rsc_top-a0,hold_slack_ns,0.006687
rsc_top-a0,max_delays_ns,11.149
rsc_top-a0,period_ns,1.149
rsc_top-a0,power_mw,190.969
rsc_top-a0,setup_slack_ns,0.033328
rsc_top-a0,synth_cells,15816
rsc_top-a0,timed_endpoints,26542
rsc_top-a0,wire_length_um,293076
rsc_top-b0,bench_backlog_stall_cycles,124
rsc_top-b0,bench_cycles,14584
rsc_top-b0,bench_idle_end_ns,7750
rsc_top-b0,bench_idle_start_ns,856
rsc_top-b0,bench_inorder_latency_cycles,12
rsc_top-b0,bench_segments_per_cycle,1
rsc_top-b0,bench_workload_end_ns,16583.5
rsc_top-b0,bench_workload_start_ns,497.5
rsc_top-b0,cell_area_um2,3429.36
rsc_top-b0,core_area_um2,148227
rsc_top-b0,die_area_um2,150155
rsc_top-b0,eco_touched_pct,0.160803
rsc_top-b0,excepted_endpoints,52
rsc_top-b0,exceptions,10
rsc_top-b0,hold_slack_ns,0.006832
rsc_top-b0,max_delays_ns,11.111
rsc_top-b0,period_ns,1.111
rsc_top-b0,power_mw,194.948
rsc_top-b0,setup_slack_ns,0.042342
rsc_top-b0,synth_cells,15816
rsc_top-b0,timed_endpoints,26542
rsc_top-b0,wire_length_um,293082
