name,figure,value
vdiv_lane-800,bench_bist_cycles,3723
vdiv_lane-800,bench_cycles,3779
vdiv_lane-800,bench_latency_cycles,44
vdiv_lane-800,bench_results_per_kcycle,992
vdiv_lane-800,bench_window_end_ns,4239
vdiv_lane-800,bench_window_start_ns,489
vdiv_lane-800,cell_area_um2,4348.63
vdiv_lane-800,core_area_um2,9554.57
vdiv_lane-800,die_area_um2,10008.3
vdiv_lane-800,excepted_endpoints,0
vdiv_lane-800,exceptions,8
vdiv_lane-800,hold_slack_ns,0.007026
vdiv_lane-800,period_ns,1.25
vdiv_lane-800,power_mw,28.9916
vdiv_lane-800,setup_slack_ns,0.126964
vdiv_lane-800,synth_cells,25097
vdiv_lane-800,timed_endpoints,46760
vdiv_lane-800,wire_length_um,182229
vdiv_lane-900,bench_bist_cycles,3721
vdiv_lane-900,bench_cycles,3790
vdiv_lane-900,bench_latency_cycles,44
vdiv_lane-900,bench_results_per_kcycle,992
vdiv_lane-900,bench_window_end_ns,3785
vdiv_lane-900,bench_window_start_ns,449
vdiv_lane-900,cell_area_um2,4418.34
vdiv_lane-900,core_area_um2,9554.57
vdiv_lane-900,die_area_um2,10008.3
vdiv_lane-900,excepted_endpoints,0
vdiv_lane-900,exceptions,8
vdiv_lane-900,hold_slack_ns,0.008887
vdiv_lane-900,period_ns,1.111
vdiv_lane-900,power_mw,15.9565
vdiv_lane-900,setup_slack_ns,0.070508
vdiv_lane-900,synth_cells,23229
vdiv_lane-900,timed_endpoints,50520
vdiv_lane-900,wire_length_um,188007
vdiv_top-800,bench_bist_cycles,3723
vdiv_top-800,bench_cycles,3779
vdiv_top-800,bench_latency_cycles,44
vdiv_top-800,bench_results_per_kcycle,992
vdiv_top-800,bench_window_end_ns,4239
vdiv_top-800,bench_window_start_ns,489
vdiv_top-800,cell_area_um2,3151.19
vdiv_top-800,core_area_um2,110443
vdiv_top-800,die_area_um2,114110
vdiv_top-800,excepted_endpoints,1986
vdiv_top-800,exceptions,20
vdiv_top-800,hold_slack_ns,0.003952
vdiv_top-800,max_delays_ns,1.25
vdiv_top-800,period_ns,1.25
vdiv_top-800,power_mw,238.582
vdiv_top-800,setup_slack_ns,0.014946
vdiv_top-800,synth_cells,15331
vdiv_top-800,timed_endpoints,43954
vdiv_top-800,wire_length_um,245399
vdiv_top-900,bench_bist_cycles,3721
vdiv_top-900,bench_cycles,3790
vdiv_top-900,bench_latency_cycles,44
vdiv_top-900,bench_results_per_kcycle,992
vdiv_top-900,bench_window_end_ns,3785
vdiv_top-900,bench_window_start_ns,449
vdiv_top-900,cell_area_um2,3430.34
vdiv_top-900,core_area_um2,110443
vdiv_top-900,die_area_um2,114110
vdiv_top-900,excepted_endpoints,2090
vdiv_top-900,exceptions,20
vdiv_top-900,hold_slack_ns,0.00845
vdiv_top-900,max_delays_ns,1.111
vdiv_top-900,period_ns,1.111
vdiv_top-900,power_mw,129.812
vdiv_top-900,setup_slack_ns,0
vdiv_top-900,synth_cells,15276
vdiv_top-900,timed_endpoints,45830
vdiv_top-900,wire_length_um,270172
vdiv_top_eco-900,bench_bist_cycles,3721
vdiv_top_eco-900,bench_cycles,3790
vdiv_top_eco-900,bench_latency_cycles,44
vdiv_top_eco-900,bench_results_per_kcycle,992
vdiv_top_eco-900,bench_window_end_ns,3785
vdiv_top_eco-900,bench_window_start_ns,449
vdiv_top_eco-900,cell_area_um2,3117.99
vdiv_top_eco-900,core_area_um2,110443
vdiv_top_eco-900,die_area_um2,114110
vdiv_top_eco-900,excepted_endpoints,2142
vdiv_top_eco-900,exceptions,20
vdiv_top_eco-900,hold_slack_ns,0.007041
vdiv_top_eco-900,max_delays_ns,1.111
vdiv_top_eco-900,period_ns,1.111
vdiv_top_eco-900,power_mw,258.844
vdiv_top_eco-900,setup_slack_ns,0
vdiv_top_eco-900,synth_cells,15142
vdiv_top_eco-900,timed_endpoints,44194
vdiv_top_eco-900,wire_length_um,251710
vdiv_top_metal-900,bench_bist_cycles,3721
vdiv_top_metal-900,bench_cycles,3790
vdiv_top_metal-900,bench_latency_cycles,44
vdiv_top_metal-900,bench_results_per_kcycle,992
vdiv_top_metal-900,bench_window_end_ns,3785
vdiv_top_metal-900,bench_window_start_ns,449
vdiv_top_metal-900,cell_area_um2,3318.1
vdiv_top_metal-900,core_area_um2,110443
vdiv_top_metal-900,die_area_um2,114110
vdiv_top_metal-900,excepted_endpoints,2142
vdiv_top_metal-900,exceptions,20
vdiv_top_metal-900,hold_slack_ns,0.008602
vdiv_top_metal-900,max_delays_ns,1.111
vdiv_top_metal-900,period_ns,1.111
vdiv_top_metal-900,power_mw,259.299
vdiv_top_metal-900,setup_slack_ns,0
vdiv_top_metal-900,synth_cells,15060
vdiv_top_metal-900,timed_endpoints,44394
vdiv_top_metal-900,wire_length_um,262863
