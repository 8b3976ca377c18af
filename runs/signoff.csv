name,figure,value
wsg_slice,bench_active_cycles,61440
wsg_slice,bench_active_share_pct,75.18
wsg_slice,bench_beats_drained,12288
wsg_slice,bench_clear_share_pct,0
wsg_slice,bench_cycles_per_vis,42.56
wsg_slice,bench_drain_share_pct,24.65
wsg_slice,bench_first_half_active_cycles,30720
wsg_slice,bench_first_half_active_share_pct,75.18
wsg_slice,bench_first_half_clear_share_pct,0
wsg_slice,bench_first_half_drain_share_pct,24.65
wsg_slice,bench_first_half_hazard_share_pct,0.09
wsg_slice,bench_first_half_idle_cycles,30
wsg_slice,bench_first_half_idle_share_pct,0.07
wsg_slice,bench_first_half_stall_clear_cycles,0
wsg_slice,bench_first_half_stall_drain_cycles,10074
wsg_slice,bench_first_half_stall_hazard_cycles,36
wsg_slice,bench_first_half_stall_table_cycles,0
wsg_slice,bench_first_half_table_share_pct,0
wsg_slice,bench_first_half_vis_gridded,960
wsg_slice,bench_first_half_vis_per_cycle,0.02349
wsg_slice,bench_first_half_window_cycles,40860
wsg_slice,bench_hazard_model_cycles,186
wsg_slice,bench_hazard_share_pct,0.1
wsg_slice,bench_idle_cycles,60
wsg_slice,bench_idle_share_pct,0.07
wsg_slice,bench_second_half_active_cycles,30720
wsg_slice,bench_second_half_active_share_pct,75.18
wsg_slice,bench_second_half_clear_share_pct,0
wsg_slice,bench_second_half_drain_share_pct,24.64
wsg_slice,bench_second_half_hazard_share_pct,0.1
wsg_slice,bench_second_half_idle_cycles,30
wsg_slice,bench_second_half_idle_share_pct,0.07
wsg_slice,bench_second_half_stall_clear_cycles,0
wsg_slice,bench_second_half_stall_drain_cycles,10069
wsg_slice,bench_second_half_stall_hazard_cycles,42
wsg_slice,bench_second_half_stall_table_cycles,0
wsg_slice,bench_second_half_table_share_pct,0
wsg_slice,bench_second_half_vis_gridded,960
wsg_slice,bench_second_half_vis_per_cycle,0.02349
wsg_slice,bench_second_half_window_cycles,40861
wsg_slice,bench_stall_clear_cycles,0
wsg_slice,bench_stall_drain_cycles,20143
wsg_slice,bench_stall_hazard_cycles,78
wsg_slice,bench_stall_table_cycles,0
wsg_slice,bench_stress_active_cycles,7264
wsg_slice,bench_stress_beats_drained,6400
wsg_slice,bench_stress_end_ns,17982
wsg_slice,bench_stress_idle_cycles,413
wsg_slice,bench_stress_stall_clear_cycles,258
wsg_slice,bench_stress_stall_drain_cycles,9282
wsg_slice,bench_stress_stall_hazard_cycles,54
wsg_slice,bench_stress_stall_table_cycles,8144
wsg_slice,bench_stress_start_ns,6077
wsg_slice,bench_stress_vis_gridded,227
wsg_slice,bench_stress_vis_interval_cycles,32
wsg_slice,bench_sustained_end_ns,67492
wsg_slice,bench_sustained_start_ns,9552
wsg_slice,bench_table_share_pct,0
wsg_slice,bench_vis_gridded,1920
wsg_slice,bench_vis_interval_cycles,32
wsg_slice,bench_vis_per_cycle,0.02349
wsg_slice,bench_vis_per_second,3.31273e+07
wsg_slice,bench_window_cycles,81721
wsg_slice,cell_area_um2,8572.91
wsg_slice,core_area_um2,32862.2
wsg_slice,die_area_um2,33666.2
wsg_slice,excepted_endpoints,588
wsg_slice,exceptions,20
wsg_slice,hold_slack_ns,0.008669
wsg_slice,liberty_power_mw,89.7277
wsg_slice,max_delays_ns,15.709
wsg_slice,period_ns,0.709
wsg_slice,power_mw,101.628
wsg_slice,setup_slack_ns,0.021242
wsg_slice,synth_cells,49761
wsg_slice,timed_endpoints,43141
wsg_slice,wire_length_um,497912
wsg_slice_eco,bench_active_cycles,61440
wsg_slice_eco,bench_active_share_pct,75.18
wsg_slice_eco,bench_beats_drained,12288
wsg_slice_eco,bench_clear_share_pct,0
wsg_slice_eco,bench_cycles_per_vis,42.56
wsg_slice_eco,bench_drain_share_pct,24.65
wsg_slice_eco,bench_first_half_active_cycles,30720
wsg_slice_eco,bench_first_half_active_share_pct,75.18
wsg_slice_eco,bench_first_half_clear_share_pct,0
wsg_slice_eco,bench_first_half_drain_share_pct,24.65
wsg_slice_eco,bench_first_half_hazard_share_pct,0.09
wsg_slice_eco,bench_first_half_idle_cycles,30
wsg_slice_eco,bench_first_half_idle_share_pct,0.07
wsg_slice_eco,bench_first_half_stall_clear_cycles,0
wsg_slice_eco,bench_first_half_stall_drain_cycles,10074
wsg_slice_eco,bench_first_half_stall_hazard_cycles,36
wsg_slice_eco,bench_first_half_stall_table_cycles,0
wsg_slice_eco,bench_first_half_table_share_pct,0
wsg_slice_eco,bench_first_half_vis_gridded,960
wsg_slice_eco,bench_first_half_vis_per_cycle,0.02349
wsg_slice_eco,bench_first_half_window_cycles,40860
wsg_slice_eco,bench_hazard_model_cycles,186
wsg_slice_eco,bench_hazard_share_pct,0.1
wsg_slice_eco,bench_idle_cycles,60
wsg_slice_eco,bench_idle_share_pct,0.07
wsg_slice_eco,bench_second_half_active_cycles,30720
wsg_slice_eco,bench_second_half_active_share_pct,75.18
wsg_slice_eco,bench_second_half_clear_share_pct,0
wsg_slice_eco,bench_second_half_drain_share_pct,24.64
wsg_slice_eco,bench_second_half_hazard_share_pct,0.1
wsg_slice_eco,bench_second_half_idle_cycles,30
wsg_slice_eco,bench_second_half_idle_share_pct,0.07
wsg_slice_eco,bench_second_half_stall_clear_cycles,0
wsg_slice_eco,bench_second_half_stall_drain_cycles,10069
wsg_slice_eco,bench_second_half_stall_hazard_cycles,42
wsg_slice_eco,bench_second_half_stall_table_cycles,0
wsg_slice_eco,bench_second_half_table_share_pct,0
wsg_slice_eco,bench_second_half_vis_gridded,960
wsg_slice_eco,bench_second_half_vis_per_cycle,0.02349
wsg_slice_eco,bench_second_half_window_cycles,40861
wsg_slice_eco,bench_stall_clear_cycles,0
wsg_slice_eco,bench_stall_drain_cycles,20143
wsg_slice_eco,bench_stall_hazard_cycles,78
wsg_slice_eco,bench_stall_table_cycles,0
wsg_slice_eco,bench_stress_active_cycles,7264
wsg_slice_eco,bench_stress_beats_drained,6400
wsg_slice_eco,bench_stress_end_ns,17982
wsg_slice_eco,bench_stress_idle_cycles,413
wsg_slice_eco,bench_stress_stall_clear_cycles,258
wsg_slice_eco,bench_stress_stall_drain_cycles,9282
wsg_slice_eco,bench_stress_stall_hazard_cycles,54
wsg_slice_eco,bench_stress_stall_table_cycles,8144
wsg_slice_eco,bench_stress_start_ns,6077
wsg_slice_eco,bench_stress_vis_gridded,227
wsg_slice_eco,bench_stress_vis_interval_cycles,32
wsg_slice_eco,bench_sustained_end_ns,67492
wsg_slice_eco,bench_sustained_start_ns,9552
wsg_slice_eco,bench_table_share_pct,0
wsg_slice_eco,bench_vis_gridded,1920
wsg_slice_eco,bench_vis_interval_cycles,32
wsg_slice_eco,bench_vis_per_cycle,0.02349
wsg_slice_eco,bench_vis_per_second,3.31273e+07
wsg_slice_eco,bench_window_cycles,81721
wsg_slice_eco,cell_area_um2,8572.91
wsg_slice_eco,core_area_um2,32862.2
wsg_slice_eco,die_area_um2,33666.2
wsg_slice_eco,excepted_endpoints,588
wsg_slice_eco,exceptions,20
wsg_slice_eco,hold_slack_ns,0.008683
wsg_slice_eco,liberty_power_mw,89.7295
wsg_slice_eco,max_delays_ns,15.709
wsg_slice_eco,period_ns,0.709
wsg_slice_eco,power_mw,101.63
wsg_slice_eco,setup_slack_ns,0.021242
wsg_slice_eco,synth_cells,50070
wsg_slice_eco,timed_endpoints,43141
wsg_slice_eco,wire_length_um,498615
wsg_slice_lanes2,bench_active_cycles,122880
wsg_slice_lanes2,bench_active_share_pct,85.88
wsg_slice_lanes2,bench_beats_drained,12288
wsg_slice_lanes2,bench_clear_share_pct,0
wsg_slice_lanes2,bench_cycles_per_vis,74.53
wsg_slice_lanes2,bench_drain_share_pct,14.08
wsg_slice_lanes2,bench_first_half_active_cycles,61440
wsg_slice_lanes2,bench_first_half_active_share_pct,85.87
wsg_slice_lanes2,bench_first_half_clear_share_pct,0
wsg_slice_lanes2,bench_first_half_drain_share_pct,14.09
wsg_slice_lanes2,bench_first_half_hazard_share_pct,0
wsg_slice_lanes2,bench_first_half_idle_cycles,30
wsg_slice_lanes2,bench_first_half_idle_share_pct,0.04
wsg_slice_lanes2,bench_first_half_stall_clear_cycles,0
wsg_slice_lanes2,bench_first_half_stall_drain_cycles,10081
wsg_slice_lanes2,bench_first_half_stall_hazard_cycles,0
wsg_slice_lanes2,bench_first_half_stall_table_cycles,0
wsg_slice_lanes2,bench_first_half_table_share_pct,0
wsg_slice_lanes2,bench_first_half_vis_gridded,960
wsg_slice_lanes2,bench_first_half_vis_per_cycle,0.01342
wsg_slice_lanes2,bench_first_half_window_cycles,71551
wsg_slice_lanes2,bench_hazard_model_cycles,0
wsg_slice_lanes2,bench_hazard_share_pct,0
wsg_slice_lanes2,bench_idle_cycles,60
wsg_slice_lanes2,bench_idle_share_pct,0.04
wsg_slice_lanes2,bench_second_half_active_cycles,61440
wsg_slice_lanes2,bench_second_half_active_share_pct,85.89
wsg_slice_lanes2,bench_second_half_clear_share_pct,0
wsg_slice_lanes2,bench_second_half_drain_share_pct,14.07
wsg_slice_lanes2,bench_second_half_hazard_share_pct,0
wsg_slice_lanes2,bench_second_half_idle_cycles,30
wsg_slice_lanes2,bench_second_half_idle_share_pct,0.04
wsg_slice_lanes2,bench_second_half_stall_clear_cycles,0
wsg_slice_lanes2,bench_second_half_stall_drain_cycles,10067
wsg_slice_lanes2,bench_second_half_stall_hazard_cycles,0
wsg_slice_lanes2,bench_second_half_stall_table_cycles,0
wsg_slice_lanes2,bench_second_half_table_share_pct,0
wsg_slice_lanes2,bench_second_half_vis_gridded,960
wsg_slice_lanes2,bench_second_half_vis_per_cycle,0.01342
wsg_slice_lanes2,bench_second_half_window_cycles,71537
wsg_slice_lanes2,bench_stall_clear_cycles,0
wsg_slice_lanes2,bench_stall_drain_cycles,20148
wsg_slice_lanes2,bench_stall_hazard_cycles,0
wsg_slice_lanes2,bench_stall_table_cycles,0
wsg_slice_lanes2,bench_stress_active_cycles,14464
wsg_slice_lanes2,bench_stress_beats_drained,5376
wsg_slice_lanes2,bench_stress_end_ns,21952
wsg_slice_lanes2,bench_stress_idle_cycles,408
wsg_slice_lanes2,bench_stress_stall_clear_cycles,258
wsg_slice_lanes2,bench_stress_stall_drain_cycles,7734
wsg_slice_lanes2,bench_stress_stall_hazard_cycles,0
wsg_slice_lanes2,bench_stress_stall_table_cycles,8150
wsg_slice_lanes2,bench_stress_start_ns,6077
wsg_slice_lanes2,bench_stress_vis_gridded,226
wsg_slice_lanes2,bench_stress_vis_interval_cycles,64
wsg_slice_lanes2,bench_sustained_end_ns,111722
wsg_slice_lanes2,bench_sustained_start_ns,10272
wsg_slice_lanes2,bench_table_share_pct,0
wsg_slice_lanes2,bench_vis_gridded,1920
wsg_slice_lanes2,bench_vis_interval_cycles,64
wsg_slice_lanes2,bench_vis_per_cycle,0.01342
wsg_slice_lanes2,bench_vis_per_second,1.89198e+07
wsg_slice_lanes2,bench_window_cycles,143088
wsg_slice_lanes2,cell_area_um2,6257.78
wsg_slice_lanes2,core_area_um2,29254.4
wsg_slice_lanes2,die_area_um2,30013.3
wsg_slice_lanes2,excepted_endpoints,588
wsg_slice_lanes2,exceptions,20
wsg_slice_lanes2,hold_slack_ns,0.012175
wsg_slice_lanes2,liberty_power_mw,60.6963
wsg_slice_lanes2,max_delays_ns,15.709
wsg_slice_lanes2,period_ns,0.709
wsg_slice_lanes2,power_mw,81.0963
wsg_slice_lanes2,setup_slack_ns,0.012622
wsg_slice_lanes2,synth_cells,34538
wsg_slice_lanes2,timed_endpoints,33443
wsg_slice_lanes2,wire_length_um,479198
wsg_slice_lanes2_eco,bench_active_cycles,122880
wsg_slice_lanes2_eco,bench_active_share_pct,85.88
wsg_slice_lanes2_eco,bench_beats_drained,12288
wsg_slice_lanes2_eco,bench_clear_share_pct,0
wsg_slice_lanes2_eco,bench_cycles_per_vis,74.53
wsg_slice_lanes2_eco,bench_drain_share_pct,14.08
wsg_slice_lanes2_eco,bench_first_half_active_cycles,61440
wsg_slice_lanes2_eco,bench_first_half_active_share_pct,85.87
wsg_slice_lanes2_eco,bench_first_half_clear_share_pct,0
wsg_slice_lanes2_eco,bench_first_half_drain_share_pct,14.09
wsg_slice_lanes2_eco,bench_first_half_hazard_share_pct,0
wsg_slice_lanes2_eco,bench_first_half_idle_cycles,30
wsg_slice_lanes2_eco,bench_first_half_idle_share_pct,0.04
wsg_slice_lanes2_eco,bench_first_half_stall_clear_cycles,0
wsg_slice_lanes2_eco,bench_first_half_stall_drain_cycles,10081
wsg_slice_lanes2_eco,bench_first_half_stall_hazard_cycles,0
wsg_slice_lanes2_eco,bench_first_half_stall_table_cycles,0
wsg_slice_lanes2_eco,bench_first_half_table_share_pct,0
wsg_slice_lanes2_eco,bench_first_half_vis_gridded,960
wsg_slice_lanes2_eco,bench_first_half_vis_per_cycle,0.01342
wsg_slice_lanes2_eco,bench_first_half_window_cycles,71551
wsg_slice_lanes2_eco,bench_hazard_model_cycles,0
wsg_slice_lanes2_eco,bench_hazard_share_pct,0
wsg_slice_lanes2_eco,bench_idle_cycles,60
wsg_slice_lanes2_eco,bench_idle_share_pct,0.04
wsg_slice_lanes2_eco,bench_second_half_active_cycles,61440
wsg_slice_lanes2_eco,bench_second_half_active_share_pct,85.89
wsg_slice_lanes2_eco,bench_second_half_clear_share_pct,0
wsg_slice_lanes2_eco,bench_second_half_drain_share_pct,14.07
wsg_slice_lanes2_eco,bench_second_half_hazard_share_pct,0
wsg_slice_lanes2_eco,bench_second_half_idle_cycles,30
wsg_slice_lanes2_eco,bench_second_half_idle_share_pct,0.04
wsg_slice_lanes2_eco,bench_second_half_stall_clear_cycles,0
wsg_slice_lanes2_eco,bench_second_half_stall_drain_cycles,10067
wsg_slice_lanes2_eco,bench_second_half_stall_hazard_cycles,0
wsg_slice_lanes2_eco,bench_second_half_stall_table_cycles,0
wsg_slice_lanes2_eco,bench_second_half_table_share_pct,0
wsg_slice_lanes2_eco,bench_second_half_vis_gridded,960
wsg_slice_lanes2_eco,bench_second_half_vis_per_cycle,0.01342
wsg_slice_lanes2_eco,bench_second_half_window_cycles,71537
wsg_slice_lanes2_eco,bench_stall_clear_cycles,0
wsg_slice_lanes2_eco,bench_stall_drain_cycles,20148
wsg_slice_lanes2_eco,bench_stall_hazard_cycles,0
wsg_slice_lanes2_eco,bench_stall_table_cycles,0
wsg_slice_lanes2_eco,bench_stress_active_cycles,14464
wsg_slice_lanes2_eco,bench_stress_beats_drained,5376
wsg_slice_lanes2_eco,bench_stress_end_ns,21952
wsg_slice_lanes2_eco,bench_stress_idle_cycles,408
wsg_slice_lanes2_eco,bench_stress_stall_clear_cycles,258
wsg_slice_lanes2_eco,bench_stress_stall_drain_cycles,7734
wsg_slice_lanes2_eco,bench_stress_stall_hazard_cycles,0
wsg_slice_lanes2_eco,bench_stress_stall_table_cycles,8150
wsg_slice_lanes2_eco,bench_stress_start_ns,6077
wsg_slice_lanes2_eco,bench_stress_vis_gridded,226
wsg_slice_lanes2_eco,bench_stress_vis_interval_cycles,64
wsg_slice_lanes2_eco,bench_sustained_end_ns,111722
wsg_slice_lanes2_eco,bench_sustained_start_ns,10272
wsg_slice_lanes2_eco,bench_table_share_pct,0
wsg_slice_lanes2_eco,bench_vis_gridded,1920
wsg_slice_lanes2_eco,bench_vis_interval_cycles,64
wsg_slice_lanes2_eco,bench_vis_per_cycle,0.01342
wsg_slice_lanes2_eco,bench_vis_per_second,1.89198e+07
wsg_slice_lanes2_eco,bench_window_cycles,143088
wsg_slice_lanes2_eco,cell_area_um2,6257.78
wsg_slice_lanes2_eco,core_area_um2,29254.4
wsg_slice_lanes2_eco,die_area_um2,30013.3
wsg_slice_lanes2_eco,excepted_endpoints,588
wsg_slice_lanes2_eco,exceptions,20
wsg_slice_lanes2_eco,hold_slack_ns,0.012175
wsg_slice_lanes2_eco,liberty_power_mw,60.6982
wsg_slice_lanes2_eco,max_delays_ns,15.709
wsg_slice_lanes2_eco,period_ns,0.709
wsg_slice_lanes2_eco,power_mw,81.0982
wsg_slice_lanes2_eco,setup_slack_ns,0.012749
wsg_slice_lanes2_eco,synth_cells,34475
wsg_slice_lanes2_eco,timed_endpoints,33443
wsg_slice_lanes2_eco,wire_length_um,480121
