name,figure,value
lcp_cam,bench_burst64_points_per_kcycle,503
lcp_cam,bench_burst_points_per_kcycle,872
lcp_cam,bench_pitch16_points_per_kcycle,869
lcp_cam,bench_pitch1_points_per_kcycle,954
lcp_cam,bench_pitch2_points_per_kcycle,879
lcp_cam,bench_pitch4_points_per_kcycle,877
lcp_cam,bench_pitch8_points_per_kcycle,890
lcp_cam,bench_stream_points_per_kcycle,974
lcp_cam,cell_area_um2,8667.72
lcp_cam,core_area_um2,27433.7
lcp_cam,die_area_um2,27795.8
lcp_cam,excepted_endpoints,732
lcp_cam,exceptions,17
lcp_cam,hold_slack_ns,0.005041
lcp_cam,max_delays_ns,1
lcp_cam,period_ns,1
lcp_cam,power_mw,50.6422
lcp_cam,setup_slack_ns,0.017898
lcp_cam,synth_cells,54148
lcp_cam,timed_endpoints,78287
lcp_cam,wire_length_um,368573
lcp_top,bench_ingress_points_per_kcycle,1000
lcp_top,bench_mbist_cycles,15110
lcp_top,bench_mbist_frame_end_cycles,15890
lcp_top,bench_mbist_frame_end_random_cycles,17190
lcp_top,cell_area_um2,7767.26
lcp_top,core_area_um2,268094
lcp_top,die_area_um2,269252
lcp_top,excepted_endpoints,304
lcp_top,exceptions,18
lcp_top,hold_slack_ns,0.003642
lcp_top,max_delays_ns,1
lcp_top,period_ns,1
lcp_top,power_mw,415.012
lcp_top,setup_slack_ns,0.013443
lcp_top,synth_cells,40675
lcp_top,timed_endpoints,71432
lcp_top,wire_length_um,441758
