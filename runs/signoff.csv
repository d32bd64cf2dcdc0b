name,figure,value
ats,bench_after_release_latency_max_cycles,9
ats,bench_cycles,4153
ats,bench_drained_latency_max_cycles,9
ats,bench_fill_accept_wait_max_cycles,30
ats,bench_held_rate_d144_pct_of_ed,100
ats,bench_held_rate_d192_pct_of_ed,100
ats,bench_held_rate_d384_pct_of_ed,100
ats,bench_held_rate_d96_pct_of_ed,100
ats,bench_held_wait_under_full_rate_cycles,12
ats,bench_hit_latency_max_cycles,9
ats,bench_hit_throughput_pct,100
ats,bench_post_stall_latency_max_cycles,9
ats,bench_workload_end_ns,3418
ats,bench_workload_start_ns,900
ats,cell_area_um2,15922.3
ats,core_area_um2,79580.2
ats,die_area_um2,82105.2
ats,die_aspect,1.59619
ats,excepted_endpoints,10
ats,exceptions,8
ats,hold_slack_ns,0.005674
ats,max_delays_ns,2.553
ats,period_ns,0.851
ats,power_mw,242.979
ats,setup_slack_ns,0.009115
ats,synth_cells,70795
ats,timed_endpoints,106895
ats,wire_length_um,1.21799e+06
ats-compact,bench_after_release_latency_max_cycles,9
ats-compact,bench_cycles,4153
ats-compact,bench_drained_latency_max_cycles,9
ats-compact,bench_fill_accept_wait_max_cycles,30
ats-compact,bench_held_rate_d144_pct_of_ed,100
ats-compact,bench_held_rate_d192_pct_of_ed,100
ats-compact,bench_held_rate_d384_pct_of_ed,100
ats-compact,bench_held_rate_d96_pct_of_ed,100
ats-compact,bench_held_wait_under_full_rate_cycles,12
ats-compact,bench_hit_latency_max_cycles,9
ats-compact,bench_hit_throughput_pct,100
ats-compact,bench_post_stall_latency_max_cycles,9
ats-compact,bench_workload_end_ns,3418
ats-compact,bench_workload_start_ns,900
ats-compact,cell_area_um2,15580.3
ats-compact,core_area_um2,76527
ats-compact,die_area_um2,77665.4
ats-compact,die_aspect,1.6
ats-compact,excepted_endpoints,10
ats-compact,exceptions,8
ats-compact,hold_slack_ns,0.004551
ats-compact,max_delays_ns,2.553
ats-compact,period_ns,0.851
ats-compact,power_mw,127.747
ats-compact,setup_slack_ns,0.026989
ats-compact,synth_cells,72500
ats-compact,timed_endpoints,106981
ats-compact,wire_length_um,1.21936e+06
ats-eco,bench_after_release_latency_max_cycles,9
ats-eco,bench_cycles,4153
ats-eco,bench_drained_latency_max_cycles,9
ats-eco,bench_fill_accept_wait_max_cycles,30
ats-eco,bench_held_rate_d144_pct_of_ed,100
ats-eco,bench_held_rate_d192_pct_of_ed,100
ats-eco,bench_held_rate_d384_pct_of_ed,100
ats-eco,bench_held_rate_d96_pct_of_ed,100
ats-eco,bench_held_wait_under_full_rate_cycles,12
ats-eco,bench_hit_latency_max_cycles,9
ats-eco,bench_hit_throughput_pct,100
ats-eco,bench_post_stall_latency_max_cycles,9
ats-eco,bench_workload_end_ns,3418
ats-eco,bench_workload_start_ns,900
ats-eco,cell_area_um2,15923.1
ats-eco,core_area_um2,79580.2
ats-eco,die_area_um2,82105.2
ats-eco,die_aspect,1.59619
ats-eco,eco_changed_cells_pct,0.0102603
ats-eco,excepted_endpoints,10
ats-eco,exceptions,8
ats-eco,hold_slack_ns,0.005676
ats-eco,max_delays_ns,2.553
ats-eco,period_ns,0.851
ats-eco,power_mw,242.98
ats-eco,setup_slack_ns,0.013746
ats-eco,synth_cells,70795
ats-eco,timed_endpoints,106895
ats-eco,wire_length_um,1.21965e+06
ats-eco2,bench_after_release_latency_max_cycles,9
ats-eco2,bench_cycles,4153
ats-eco2,bench_drained_latency_max_cycles,9
ats-eco2,bench_fill_accept_wait_max_cycles,30
ats-eco2,bench_held_rate_d144_pct_of_ed,100
ats-eco2,bench_held_rate_d192_pct_of_ed,100
ats-eco2,bench_held_rate_d384_pct_of_ed,100
ats-eco2,bench_held_rate_d96_pct_of_ed,100
ats-eco2,bench_held_wait_under_full_rate_cycles,12
ats-eco2,bench_hit_latency_max_cycles,9
ats-eco2,bench_hit_throughput_pct,100
ats-eco2,bench_post_stall_latency_max_cycles,9
ats-eco2,bench_workload_end_ns,3418
ats-eco2,bench_workload_start_ns,900
ats-eco2,cell_area_um2,15942.1
ats-eco2,core_area_um2,79580.2
ats-eco2,die_area_um2,82105.2
ats-eco2,die_aspect,1.59619
ats-eco2,eco_changed_cells_pct,0.28521
ats-eco2,excepted_endpoints,10
ats-eco2,exceptions,8
ats-eco2,hold_slack_ns,0.005677
ats-eco2,max_delays_ns,2.553
ats-eco2,period_ns,0.851
ats-eco2,power_mw,243.033
ats-eco2,setup_slack_ns,0.013746
ats-eco2,synth_cells,70967
ats-eco2,timed_endpoints,106979
ats-eco2,wire_length_um,1.22591e+06
ats-fast,bench_after_release_latency_max_cycles,9
ats-fast,bench_cycles,4153
ats-fast,bench_drained_latency_max_cycles,9
ats-fast,bench_fill_accept_wait_max_cycles,30
ats-fast,bench_held_rate_d144_pct_of_ed,100
ats-fast,bench_held_rate_d192_pct_of_ed,100
ats-fast,bench_held_rate_d384_pct_of_ed,100
ats-fast,bench_held_rate_d96_pct_of_ed,100
ats-fast,bench_held_wait_under_full_rate_cycles,12
ats-fast,bench_hit_latency_max_cycles,9
ats-fast,bench_hit_throughput_pct,100
ats-fast,bench_post_stall_latency_max_cycles,9
ats-fast,bench_workload_end_ns,3213
ats-fast,bench_workload_start_ns,846
ats-fast,cell_area_um2,15695.3
ats-fast,core_area_um2,79580.2
ats-fast,die_area_um2,82105.2
ats-fast,die_aspect,1.59619
ats-fast,excepted_endpoints,16
ats-fast,exceptions,8
ats-fast,hold_slack_ns,0.003187
ats-fast,max_delays_ns,2.4
ats-fast,period_ns,0.8
ats-fast,power_mw,260.503
ats-fast,setup_slack_ns,0.040374
ats-fast,synth_cells,71835
ats-fast,timed_endpoints,106898
ats-fast,wire_length_um,1.23577e+06
ats-lp,bench_after_release_latency_max_cycles,9
ats-lp,bench_cycles,4153
ats-lp,bench_drained_latency_max_cycles,9
ats-lp,bench_fill_accept_wait_max_cycles,30
ats-lp,bench_held_rate_d144_pct_of_ed,100
ats-lp,bench_held_rate_d192_pct_of_ed,100
ats-lp,bench_held_rate_d384_pct_of_ed,100
ats-lp,bench_held_rate_d96_pct_of_ed,100
ats-lp,bench_held_wait_under_full_rate_cycles,12
ats-lp,bench_hit_latency_max_cycles,9
ats-lp,bench_hit_throughput_pct,100
ats-lp,bench_post_stall_latency_max_cycles,9
ats-lp,bench_workload_end_ns,3418
ats-lp,bench_workload_start_ns,900
ats-lp,cell_area_um2,15796.8
ats-lp,core_area_um2,79580.2
ats-lp,die_area_um2,82105.2
ats-lp,die_aspect,1.59619
ats-lp,excepted_endpoints,10
ats-lp,exceptions,8
ats-lp,hold_slack_ns,0.002877
ats-lp,max_delays_ns,2.553
ats-lp,period_ns,0.851
ats-lp,power_mw,127.182
ats-lp,setup_slack_ns,0.037552
ats-lp,synth_cells,72500
ats-lp,timed_endpoints,106981
ats-lp,wire_length_um,1.2083e+06
