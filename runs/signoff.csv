name,figure,value
vdiv_lane,bench_bist_cycles,3723
vdiv_lane,bench_cycles,3779
vdiv_lane,bench_latency_cycles,44
vdiv_lane,bench_results_per_kcycle,992
vdiv_lane,bench_window_end_ns,4239
vdiv_lane,bench_window_start_ns,489
vdiv_lane,cell_area_um2,4348.63
vdiv_lane,core_area_um2,9554.57
vdiv_lane,die_area_um2,10008.3
vdiv_lane,excepted_endpoints,0
vdiv_lane,exceptions,8
vdiv_lane,hold_slack_ns,0.007026
vdiv_lane,period_ns,1.25
vdiv_lane,power_mw,28.9916
vdiv_lane,setup_slack_ns,0.126964
vdiv_lane,synth_cells,25097
vdiv_lane,timed_endpoints,46760
vdiv_lane,wire_length_um,182229
vdiv_top,bench_bist_cycles,3723
vdiv_top,bench_cycles,3779
vdiv_top,bench_latency_cycles,44
vdiv_top,bench_results_per_kcycle,992
vdiv_top,bench_window_end_ns,4239
vdiv_top,bench_window_start_ns,489
vdiv_top,cell_area_um2,3151.19
vdiv_top,core_area_um2,110443
vdiv_top,die_area_um2,114110
vdiv_top,excepted_endpoints,1986
vdiv_top,exceptions,20
vdiv_top,hold_slack_ns,0.003952
vdiv_top,max_delays_ns,1.25
vdiv_top,period_ns,1.25
vdiv_top,power_mw,238.582
vdiv_top,setup_slack_ns,0.014946
vdiv_top,synth_cells,15331
vdiv_top,timed_endpoints,43954
vdiv_top,wire_length_um,245399
