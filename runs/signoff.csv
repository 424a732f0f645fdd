name,figure,value
lcp_cam,bench_burst64_points_per_kcycle,503
lcp_cam,bench_burst_points_per_kcycle,872
lcp_cam,bench_pitch16_points_per_kcycle,869
lcp_cam,bench_pitch1_points_per_kcycle,954
lcp_cam,bench_pitch2_points_per_kcycle,879
lcp_cam,bench_pitch4_points_per_kcycle,877
lcp_cam,bench_pitch8_points_per_kcycle,890
lcp_cam,bench_stream_points_per_kcycle,974
lcp_cam,cell_area_um2,8739.37
lcp_cam,core_area_um2,28199.9
lcp_cam,die_area_um2,28566.9
lcp_cam,excepted_endpoints,732
lcp_cam,exceptions,17
lcp_cam,hold_slack_ns,-0.004946
lcp_cam,max_delays_ns,1
lcp_cam,period_ns,1
lcp_cam,power_mw,50.4948
lcp_cam,setup_slack_ns,-0.007989
lcp_cam,synth_cells,53971
lcp_cam,timed_endpoints,78231
lcp_cam,wire_length_um,372772
