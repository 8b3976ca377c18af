name,figure,value
wsg_slice,bench_active_cycles,8128
wsg_slice,bench_beats_drained,8960
wsg_slice,bench_hazard_model_cycles,186
wsg_slice,bench_idle_cycles,418
wsg_slice,bench_stall_clear_cycles,258
wsg_slice,bench_stall_drain_cycles,12628
wsg_slice,bench_stall_hazard_cycles,44
wsg_slice,bench_stall_table_cycles,8142
wsg_slice,bench_traffic_end_ns,20965
wsg_slice,bench_traffic_start_ns,6078
wsg_slice,bench_vis_gridded,254
wsg_slice,bench_vis_interval_cycles,32
wsg_slice,cell_area_um2,8325.22
wsg_slice,core_area_um2,32862.2
wsg_slice,die_area_um2,33666.2
wsg_slice,excepted_endpoints,588
wsg_slice,exceptions,20
wsg_slice,hold_slack_ns,0.011078
wsg_slice,max_delays_ns,15.709
wsg_slice,period_ns,0.709
wsg_slice,power_mw,85.5249
wsg_slice,setup_slack_ns,0.018043
wsg_slice,synth_cells,49409
wsg_slice,timed_endpoints,42885
wsg_slice,wire_length_um,425675
