name,figure,value
ats,bench_after_release_latency_max_cycles,9
ats,bench_backpressure_ctx_command_max_cycles,13
ats,bench_backpressure_read_max_cycles,11
ats,bench_backpressure_sch_command_max_cycles,15
ats,bench_cycles,4161
ats,bench_drained_latency_max_cycles,9
ats,bench_fill_accept_wait_max_cycles,30
ats,bench_held_due_eight_0_wait_cycles,18
ats,bench_held_due_eight_1_wait_cycles,20
ats,bench_held_due_eight_2_wait_cycles,12
ats,bench_held_due_eight_3_wait_cycles,22
ats,bench_held_due_eight_4_wait_cycles,14
ats,bench_held_due_eight_5_wait_cycles,24
ats,bench_held_due_eight_6_wait_cycles,16
ats,bench_held_due_eight_7_wait_cycles,26
ats,bench_held_due_far_0_wait_cycles,12
ats,bench_held_due_far_1_wait_cycles,14
ats,bench_held_due_four_0_wait_cycles,12
ats,bench_held_due_four_1_wait_cycles,14
ats,bench_held_due_four_2_wait_cycles,16
ats,bench_held_due_four_3_wait_cycles,18
ats,bench_held_gap3_margin_min_cycles,15
ats,bench_held_gap3_wait_max_cycles,55
ats,bench_held_gap4_margin_min_cycles,14
ats,bench_held_gap4_wait_max_cycles,68
ats,bench_held_order_pairs_checked_backpressure,13490
ats,bench_held_order_pairs_checked_config,0
ats,bench_held_order_pairs_checked_delay,395154
ats,bench_held_order_pairs_checked_fill,0
ats,bench_held_order_pairs_checked_inject,43
ats,bench_held_order_pairs_checked_invalidate,13892
ats,bench_held_order_pairs_checked_itag,9120
ats,bench_held_order_pairs_checked_random_seed1,0
ats,bench_held_order_pairs_checked_random_seed2,0
ats,bench_held_order_pairs_checked_reset_cfg,0
ats,bench_held_order_pairs_checked_reset_core,0
ats,bench_held_order_pairs_checked_workload,0
ats,bench_held_rate_d144_pct_of_ed,100
ats,bench_held_rate_d192_pct_of_ed,100
ats,bench_held_rate_d384_pct_of_ed,100
ats,bench_held_rate_d96_pct_of_ed,100
ats,bench_held_together_0_wait_cycles,12
ats,bench_held_together_1_wait_cycles,13
ats,bench_held_together_2_wait_cycles,14
ats,bench_held_wait_under_full_rate_cycles,12
ats,bench_held_wait_under_stalls_max_cycles,149
ats,bench_hit_latency_max_cycles,9
ats,bench_hit_throughput_pct,100
ats,bench_post_stall_latency_max_cycles,9
ats,bench_workload_end_ns,3418
ats,bench_workload_start_ns,900
ats,cell_area_um2,17169.6
ats,core_area_um2,79580.2
ats,die_area_um2,82105.2
ats,die_aspect,1.59619
ats,excepted_endpoints,10
ats,exceptions,8
ats,hold_slack_ns,0.007214
ats,max_delays_ns,2.553
ats,period_ns,0.851
ats,power_mw,243.731
ats,setup_slack_ns,0.02171
ats,synth_cells,76532
ats,timed_endpoints,111209
ats,wire_length_um,1.26133e+06
ats-compact,bench_after_release_latency_max_cycles,9
ats-compact,bench_backpressure_ctx_command_max_cycles,13
ats-compact,bench_backpressure_read_max_cycles,11
ats-compact,bench_backpressure_sch_command_max_cycles,15
ats-compact,bench_cycles,4161
ats-compact,bench_drained_latency_max_cycles,9
ats-compact,bench_fill_accept_wait_max_cycles,30
ats-compact,bench_held_due_eight_0_wait_cycles,18
ats-compact,bench_held_due_eight_1_wait_cycles,20
ats-compact,bench_held_due_eight_2_wait_cycles,12
ats-compact,bench_held_due_eight_3_wait_cycles,22
ats-compact,bench_held_due_eight_4_wait_cycles,14
ats-compact,bench_held_due_eight_5_wait_cycles,24
ats-compact,bench_held_due_eight_6_wait_cycles,16
ats-compact,bench_held_due_eight_7_wait_cycles,26
ats-compact,bench_held_due_far_0_wait_cycles,12
ats-compact,bench_held_due_far_1_wait_cycles,14
ats-compact,bench_held_due_four_0_wait_cycles,12
ats-compact,bench_held_due_four_1_wait_cycles,14
ats-compact,bench_held_due_four_2_wait_cycles,16
ats-compact,bench_held_due_four_3_wait_cycles,18
ats-compact,bench_held_gap3_margin_min_cycles,15
ats-compact,bench_held_gap3_wait_max_cycles,55
ats-compact,bench_held_gap4_margin_min_cycles,14
ats-compact,bench_held_gap4_wait_max_cycles,68
ats-compact,bench_held_order_pairs_checked_backpressure,13490
ats-compact,bench_held_order_pairs_checked_config,0
ats-compact,bench_held_order_pairs_checked_delay,395154
ats-compact,bench_held_order_pairs_checked_fill,0
ats-compact,bench_held_order_pairs_checked_inject,43
ats-compact,bench_held_order_pairs_checked_invalidate,13892
ats-compact,bench_held_order_pairs_checked_itag,9120
ats-compact,bench_held_order_pairs_checked_random_seed1,0
ats-compact,bench_held_order_pairs_checked_random_seed2,0
ats-compact,bench_held_order_pairs_checked_reset_cfg,0
ats-compact,bench_held_order_pairs_checked_reset_core,0
ats-compact,bench_held_order_pairs_checked_workload,0
ats-compact,bench_held_rate_d144_pct_of_ed,100
ats-compact,bench_held_rate_d192_pct_of_ed,100
ats-compact,bench_held_rate_d384_pct_of_ed,100
ats-compact,bench_held_rate_d96_pct_of_ed,100
ats-compact,bench_held_together_0_wait_cycles,12
ats-compact,bench_held_together_1_wait_cycles,13
ats-compact,bench_held_together_2_wait_cycles,14
ats-compact,bench_held_wait_under_full_rate_cycles,12
ats-compact,bench_held_wait_under_stalls_max_cycles,149
ats-compact,bench_hit_latency_max_cycles,9
ats-compact,bench_hit_throughput_pct,100
ats-compact,bench_post_stall_latency_max_cycles,9
ats-compact,bench_workload_end_ns,3418
ats-compact,bench_workload_start_ns,900
ats-compact,cell_area_um2,16345.4
ats-compact,core_area_um2,76527
ats-compact,die_area_um2,77665.4
ats-compact,die_aspect,1.6
ats-compact,excepted_endpoints,12
ats-compact,exceptions,8
ats-compact,hold_slack_ns,0.005852
ats-compact,max_delays_ns,2.553
ats-compact,period_ns,0.851
ats-compact,power_mw,127.057
ats-compact,setup_slack_ns,0.058622
ats-compact,synth_cells,78377
ats-compact,timed_endpoints,111296
ats-compact,wire_length_um,1.25379e+06
ats-eco,bench_after_release_latency_max_cycles,9
ats-eco,bench_backpressure_ctx_command_max_cycles,13
ats-eco,bench_backpressure_read_max_cycles,11
ats-eco,bench_backpressure_sch_command_max_cycles,15
ats-eco,bench_cycles,4161
ats-eco,bench_drained_latency_max_cycles,9
ats-eco,bench_fill_accept_wait_max_cycles,30
ats-eco,bench_held_due_eight_0_wait_cycles,18
ats-eco,bench_held_due_eight_1_wait_cycles,20
ats-eco,bench_held_due_eight_2_wait_cycles,12
ats-eco,bench_held_due_eight_3_wait_cycles,22
ats-eco,bench_held_due_eight_4_wait_cycles,14
ats-eco,bench_held_due_eight_5_wait_cycles,24
ats-eco,bench_held_due_eight_6_wait_cycles,16
ats-eco,bench_held_due_eight_7_wait_cycles,26
ats-eco,bench_held_due_far_0_wait_cycles,12
ats-eco,bench_held_due_far_1_wait_cycles,14
ats-eco,bench_held_due_four_0_wait_cycles,12
ats-eco,bench_held_due_four_1_wait_cycles,14
ats-eco,bench_held_due_four_2_wait_cycles,16
ats-eco,bench_held_due_four_3_wait_cycles,18
ats-eco,bench_held_gap3_margin_min_cycles,15
ats-eco,bench_held_gap3_wait_max_cycles,55
ats-eco,bench_held_gap4_margin_min_cycles,14
ats-eco,bench_held_gap4_wait_max_cycles,68
ats-eco,bench_held_order_pairs_checked_backpressure,13490
ats-eco,bench_held_order_pairs_checked_config,0
ats-eco,bench_held_order_pairs_checked_delay,395154
ats-eco,bench_held_order_pairs_checked_fill,0
ats-eco,bench_held_order_pairs_checked_inject,43
ats-eco,bench_held_order_pairs_checked_invalidate,13892
ats-eco,bench_held_order_pairs_checked_itag,9120
ats-eco,bench_held_order_pairs_checked_random_seed1,0
ats-eco,bench_held_order_pairs_checked_random_seed2,0
ats-eco,bench_held_order_pairs_checked_reset_cfg,0
ats-eco,bench_held_order_pairs_checked_reset_core,0
ats-eco,bench_held_order_pairs_checked_workload,0
ats-eco,bench_held_rate_d144_pct_of_ed,100
ats-eco,bench_held_rate_d192_pct_of_ed,100
ats-eco,bench_held_rate_d384_pct_of_ed,100
ats-eco,bench_held_rate_d96_pct_of_ed,100
ats-eco,bench_held_together_0_wait_cycles,12
ats-eco,bench_held_together_1_wait_cycles,13
ats-eco,bench_held_together_2_wait_cycles,14
ats-eco,bench_held_wait_under_full_rate_cycles,12
ats-eco,bench_held_wait_under_stalls_max_cycles,149
ats-eco,bench_hit_latency_max_cycles,9
ats-eco,bench_hit_throughput_pct,100
ats-eco,bench_post_stall_latency_max_cycles,9
ats-eco,bench_workload_end_ns,3418
ats-eco,bench_workload_start_ns,900
ats-eco,cell_area_um2,17169.8
ats-eco,core_area_um2,79580.2
ats-eco,die_area_um2,82105.2
ats-eco,die_aspect,1.59619
ats-eco,eco_changed_cells_pct,0.00373183
ats-eco,excepted_endpoints,10
ats-eco,exceptions,8
ats-eco,hold_slack_ns,0.007214
ats-eco,max_delays_ns,2.553
ats-eco,period_ns,0.851
ats-eco,power_mw,243.732
ats-eco,setup_slack_ns,0.02171
ats-eco,synth_cells,76532
ats-eco,timed_endpoints,111209
ats-eco,wire_length_um,1.26299e+06
ats-eco2,bench_after_release_latency_max_cycles,9
ats-eco2,bench_backpressure_ctx_command_max_cycles,13
ats-eco2,bench_backpressure_read_max_cycles,11
ats-eco2,bench_backpressure_sch_command_max_cycles,15
ats-eco2,bench_cycles,4161
ats-eco2,bench_drained_latency_max_cycles,9
ats-eco2,bench_fill_accept_wait_max_cycles,30
ats-eco2,bench_held_due_eight_0_wait_cycles,18
ats-eco2,bench_held_due_eight_1_wait_cycles,20
ats-eco2,bench_held_due_eight_2_wait_cycles,12
ats-eco2,bench_held_due_eight_3_wait_cycles,22
ats-eco2,bench_held_due_eight_4_wait_cycles,14
ats-eco2,bench_held_due_eight_5_wait_cycles,24
ats-eco2,bench_held_due_eight_6_wait_cycles,16
ats-eco2,bench_held_due_eight_7_wait_cycles,26
ats-eco2,bench_held_due_far_0_wait_cycles,12
ats-eco2,bench_held_due_far_1_wait_cycles,14
ats-eco2,bench_held_due_four_0_wait_cycles,12
ats-eco2,bench_held_due_four_1_wait_cycles,14
ats-eco2,bench_held_due_four_2_wait_cycles,16
ats-eco2,bench_held_due_four_3_wait_cycles,18
ats-eco2,bench_held_gap3_margin_min_cycles,15
ats-eco2,bench_held_gap3_wait_max_cycles,55
ats-eco2,bench_held_gap4_margin_min_cycles,14
ats-eco2,bench_held_gap4_wait_max_cycles,68
ats-eco2,bench_held_order_pairs_checked_backpressure,13490
ats-eco2,bench_held_order_pairs_checked_config,0
ats-eco2,bench_held_order_pairs_checked_delay,395154
ats-eco2,bench_held_order_pairs_checked_fill,0
ats-eco2,bench_held_order_pairs_checked_inject,44
ats-eco2,bench_held_order_pairs_checked_invalidate,13892
ats-eco2,bench_held_order_pairs_checked_itag,9120
ats-eco2,bench_held_order_pairs_checked_random_seed1,0
ats-eco2,bench_held_order_pairs_checked_random_seed2,5
ats-eco2,bench_held_order_pairs_checked_reset_cfg,0
ats-eco2,bench_held_order_pairs_checked_reset_core,0
ats-eco2,bench_held_order_pairs_checked_workload,0
ats-eco2,bench_held_rate_d144_pct_of_ed,100
ats-eco2,bench_held_rate_d192_pct_of_ed,100
ats-eco2,bench_held_rate_d384_pct_of_ed,100
ats-eco2,bench_held_rate_d96_pct_of_ed,100
ats-eco2,bench_held_together_0_wait_cycles,12
ats-eco2,bench_held_together_1_wait_cycles,13
ats-eco2,bench_held_together_2_wait_cycles,14
ats-eco2,bench_held_wait_under_full_rate_cycles,12
ats-eco2,bench_held_wait_under_stalls_max_cycles,149
ats-eco2,bench_hit_latency_max_cycles,9
ats-eco2,bench_hit_throughput_pct,100
ats-eco2,bench_post_stall_latency_max_cycles,9
ats-eco2,bench_workload_end_ns,3418
ats-eco2,bench_workload_start_ns,900
ats-eco2,cell_area_um2,17193.1
ats-eco2,core_area_um2,79580.2
ats-eco2,die_area_um2,82105.2
ats-eco2,die_aspect,1.59619
ats-eco2,eco_changed_cells_pct,0.298541
ats-eco2,excepted_endpoints,10
ats-eco2,exceptions,8
ats-eco2,hold_slack_ns,0.007213
ats-eco2,max_delays_ns,2.553
ats-eco2,period_ns,0.851
ats-eco2,power_mw,243.794
ats-eco2,setup_slack_ns,0.021238
ats-eco2,synth_cells,77422
ats-eco2,timed_endpoints,111293
ats-eco2,wire_length_um,1.27135e+06
ats-fast,bench_after_release_latency_max_cycles,9
ats-fast,bench_backpressure_ctx_command_max_cycles,13
ats-fast,bench_backpressure_read_max_cycles,11
ats-fast,bench_backpressure_sch_command_max_cycles,15
ats-fast,bench_cycles,4161
ats-fast,bench_drained_latency_max_cycles,9
ats-fast,bench_fill_accept_wait_max_cycles,30
ats-fast,bench_held_due_eight_0_wait_cycles,18
ats-fast,bench_held_due_eight_1_wait_cycles,20
ats-fast,bench_held_due_eight_2_wait_cycles,12
ats-fast,bench_held_due_eight_3_wait_cycles,22
ats-fast,bench_held_due_eight_4_wait_cycles,14
ats-fast,bench_held_due_eight_5_wait_cycles,24
ats-fast,bench_held_due_eight_6_wait_cycles,16
ats-fast,bench_held_due_eight_7_wait_cycles,26
ats-fast,bench_held_due_far_0_wait_cycles,12
ats-fast,bench_held_due_far_1_wait_cycles,14
ats-fast,bench_held_due_four_0_wait_cycles,12
ats-fast,bench_held_due_four_1_wait_cycles,14
ats-fast,bench_held_due_four_2_wait_cycles,16
ats-fast,bench_held_due_four_3_wait_cycles,18
ats-fast,bench_held_gap3_margin_min_cycles,15
ats-fast,bench_held_gap3_wait_max_cycles,55
ats-fast,bench_held_gap4_margin_min_cycles,14
ats-fast,bench_held_gap4_wait_max_cycles,68
ats-fast,bench_held_order_pairs_checked_backpressure,13490
ats-fast,bench_held_order_pairs_checked_config,0
ats-fast,bench_held_order_pairs_checked_delay,395154
ats-fast,bench_held_order_pairs_checked_fill,0
ats-fast,bench_held_order_pairs_checked_inject,43
ats-fast,bench_held_order_pairs_checked_invalidate,13892
ats-fast,bench_held_order_pairs_checked_itag,9120
ats-fast,bench_held_order_pairs_checked_random_seed1,0
ats-fast,bench_held_order_pairs_checked_random_seed2,0
ats-fast,bench_held_order_pairs_checked_reset_cfg,0
ats-fast,bench_held_order_pairs_checked_reset_core,0
ats-fast,bench_held_order_pairs_checked_workload,0
ats-fast,bench_held_rate_d144_pct_of_ed,100
ats-fast,bench_held_rate_d192_pct_of_ed,100
ats-fast,bench_held_rate_d384_pct_of_ed,100
ats-fast,bench_held_rate_d96_pct_of_ed,100
ats-fast,bench_held_together_0_wait_cycles,12
ats-fast,bench_held_together_1_wait_cycles,13
ats-fast,bench_held_together_2_wait_cycles,14
ats-fast,bench_held_wait_under_full_rate_cycles,12
ats-fast,bench_held_wait_under_stalls_max_cycles,149
ats-fast,bench_hit_latency_max_cycles,9
ats-fast,bench_hit_throughput_pct,100
ats-fast,bench_post_stall_latency_max_cycles,9
ats-fast,bench_workload_end_ns,3213
ats-fast,bench_workload_start_ns,846
ats-fast,cell_area_um2,17176.5
ats-fast,core_area_um2,79580.2
ats-fast,die_area_um2,82105.2
ats-fast,die_aspect,1.59619
ats-fast,excepted_endpoints,16
ats-fast,exceptions,8
ats-fast,hold_slack_ns,0.006622
ats-fast,max_delays_ns,2.4
ats-fast,period_ns,0.8
ats-fast,power_mw,260.235
ats-fast,setup_slack_ns,0.025209
ats-fast,synth_cells,77195
ats-fast,timed_endpoints,111212
ats-fast,wire_length_um,1.26296e+06
ats-lp,bench_after_release_latency_max_cycles,9
ats-lp,bench_backpressure_ctx_command_max_cycles,13
ats-lp,bench_backpressure_read_max_cycles,11
ats-lp,bench_backpressure_sch_command_max_cycles,15
ats-lp,bench_cycles,4161
ats-lp,bench_drained_latency_max_cycles,9
ats-lp,bench_fill_accept_wait_max_cycles,30
ats-lp,bench_held_due_eight_0_wait_cycles,18
ats-lp,bench_held_due_eight_1_wait_cycles,20
ats-lp,bench_held_due_eight_2_wait_cycles,12
ats-lp,bench_held_due_eight_3_wait_cycles,22
ats-lp,bench_held_due_eight_4_wait_cycles,14
ats-lp,bench_held_due_eight_5_wait_cycles,24
ats-lp,bench_held_due_eight_6_wait_cycles,16
ats-lp,bench_held_due_eight_7_wait_cycles,26
ats-lp,bench_held_due_far_0_wait_cycles,12
ats-lp,bench_held_due_far_1_wait_cycles,14
ats-lp,bench_held_due_four_0_wait_cycles,12
ats-lp,bench_held_due_four_1_wait_cycles,14
ats-lp,bench_held_due_four_2_wait_cycles,16
ats-lp,bench_held_due_four_3_wait_cycles,18
ats-lp,bench_held_gap3_margin_min_cycles,15
ats-lp,bench_held_gap3_wait_max_cycles,55
ats-lp,bench_held_gap4_margin_min_cycles,14
ats-lp,bench_held_gap4_wait_max_cycles,68
ats-lp,bench_held_order_pairs_checked_backpressure,13490
ats-lp,bench_held_order_pairs_checked_config,0
ats-lp,bench_held_order_pairs_checked_delay,395154
ats-lp,bench_held_order_pairs_checked_fill,0
ats-lp,bench_held_order_pairs_checked_inject,43
ats-lp,bench_held_order_pairs_checked_invalidate,13892
ats-lp,bench_held_order_pairs_checked_itag,9120
ats-lp,bench_held_order_pairs_checked_random_seed1,0
ats-lp,bench_held_order_pairs_checked_random_seed2,0
ats-lp,bench_held_order_pairs_checked_reset_cfg,0
ats-lp,bench_held_order_pairs_checked_reset_core,0
ats-lp,bench_held_order_pairs_checked_workload,0
ats-lp,bench_held_rate_d144_pct_of_ed,100
ats-lp,bench_held_rate_d192_pct_of_ed,100
ats-lp,bench_held_rate_d384_pct_of_ed,100
ats-lp,bench_held_rate_d96_pct_of_ed,100
ats-lp,bench_held_together_0_wait_cycles,12
ats-lp,bench_held_together_1_wait_cycles,13
ats-lp,bench_held_together_2_wait_cycles,14
ats-lp,bench_held_wait_under_full_rate_cycles,12
ats-lp,bench_held_wait_under_stalls_max_cycles,149
ats-lp,bench_hit_latency_max_cycles,9
ats-lp,bench_hit_throughput_pct,100
ats-lp,bench_post_stall_latency_max_cycles,9
ats-lp,bench_workload_end_ns,3418
ats-lp,bench_workload_start_ns,900
ats-lp,cell_area_um2,16787.4
ats-lp,core_area_um2,79580.2
ats-lp,die_area_um2,82105.2
ats-lp,die_aspect,1.59619
ats-lp,excepted_endpoints,12
ats-lp,exceptions,8
ats-lp,hold_slack_ns,0.003003
ats-lp,max_delays_ns,2.553
ats-lp,period_ns,0.851
ats-lp,power_mw,127.405
ats-lp,setup_slack_ns,0.060453
ats-lp,synth_cells,78377
ats-lp,timed_endpoints,111296
ats-lp,wire_length_um,1.26333e+06
