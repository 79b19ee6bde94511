name,figure,value
nevara_wrp,bench_pixels_per_kcycle,2000
nevara_wrp,bench_pixels_per_kcycle_across_spans,800
nevara_wrp,bench_release_latency_cycles,15
nevara_wrp,bench_workload_end_ns,192117
nevara_wrp,bench_workload_start_ns,6011
nevara_wrp,cell_area_um2,19112.1
nevara_wrp,core_area_um2,126307
nevara_wrp,die_area_um2,129433
nevara_wrp,excepted_endpoints,3024
nevara_wrp,exceptions,29
nevara_wrp,hold_slack_ns,0.006111
nevara_wrp,max_delays_ns,9.55556
nevara_wrp,period_ns,0.888889
nevara_wrp,power_mw,156.1
nevara_wrp,setup_slack_ns,0.01909
nevara_wrp,synth_cells,102273
nevara_wrp,timed_endpoints,152293
nevara_wrp,wire_length_um,1.52543e+06
nevara_wrp-1.1,bench_pixels_per_kcycle,2000
nevara_wrp-1.1,bench_pixels_per_kcycle_across_spans,800
nevara_wrp-1.1,bench_release_latency_cycles,15
nevara_wrp-1.1,bench_workload_end_ns,192117
nevara_wrp-1.1,bench_workload_start_ns,6011
nevara_wrp-1.1,cell_area_um2,19131.1
nevara_wrp-1.1,core_area_um2,126307
nevara_wrp-1.1,die_area_um2,129433
nevara_wrp-1.1,excepted_endpoints,3024
nevara_wrp-1.1,exceptions,29
nevara_wrp-1.1,hold_slack_ns,0.006111
nevara_wrp-1.1,max_delays_ns,9.55556
nevara_wrp-1.1,period_ns,0.888889
nevara_wrp-1.1,power_mw,156.101
nevara_wrp-1.1,setup_slack_ns,0.01909
nevara_wrp-1.1,synth_cells,106904
nevara_wrp-1.1,timed_endpoints,152293
nevara_wrp-1.1,wire_length_um,1.52735e+06
nevara_wrp-1.2,bench_pixels_per_kcycle,2000
nevara_wrp-1.2,bench_pixels_per_kcycle_across_spans,800
nevara_wrp-1.2,bench_release_latency_cycles,15
nevara_wrp-1.2,bench_workload_end_ns,192117
nevara_wrp-1.2,bench_workload_start_ns,6011
nevara_wrp-1.2,cell_area_um2,18937.1
nevara_wrp-1.2,core_area_um2,126307
nevara_wrp-1.2,die_area_um2,129433
nevara_wrp-1.2,excepted_endpoints,3016
nevara_wrp-1.2,exceptions,29
nevara_wrp-1.2,hold_slack_ns,0.006352
nevara_wrp-1.2,max_delays_ns,9.55556
nevara_wrp-1.2,period_ns,0.888889
nevara_wrp-1.2,power_mw,156.224
nevara_wrp-1.2,setup_slack_ns,0.025071
nevara_wrp-1.2,synth_cells,101238
nevara_wrp-1.2,timed_endpoints,153055
nevara_wrp-1.2,wire_length_um,1.55499e+06
