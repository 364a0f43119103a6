name,figure,value
kultarr_fcm,bench_count_latency_cycles,28
kultarr_fcm,bench_passthrough_halfwords,93548
kultarr_fcm,bench_passthrough_latency_cycles,2.5
kultarr_fcm,bench_passthrough_latency_ns,47.06
kultarr_fcm,bench_traffic_end_ns,238687
kultarr_fcm,bench_traffic_start_ns,157386
kultarr_fcm,cell_area_um2,825786
kultarr_fcm,core_area_um2,2.75489e+06
kultarr_fcm,die_area_um2,5.86432e+06
kultarr_fcm,excepted_endpoints,17872
kultarr_fcm,exceptions,39
kultarr_fcm,hold_slack_ns,0.088455
kultarr_fcm,max_delays_ns,58.3333
kultarr_fcm,multicycles,3
kultarr_fcm,period_ns,8.3333
kultarr_fcm,power_mw,69.6449
kultarr_fcm,setup_slack_ns,0.61978
kultarr_fcm,synth_cells,41535
kultarr_fcm,timed_endpoints,37369
kultarr_fcm,wire_length_um,3.67461e+06
kultarr_fcm_eco1,bench_count_latency_cycles,28
kultarr_fcm_eco1,bench_passthrough_halfwords,93353
kultarr_fcm_eco1,bench_passthrough_latency_cycles,2.5
kultarr_fcm_eco1,bench_passthrough_latency_ns,47.06
kultarr_fcm_eco1,bench_traffic_end_ns,238687
kultarr_fcm_eco1,bench_traffic_start_ns,157386
kultarr_fcm_eco1,cell_area_um2,784784
kultarr_fcm_eco1,core_area_um2,2.75376e+06
kultarr_fcm_eco1,die_area_um2,5.86432e+06
kultarr_fcm_eco1,excepted_endpoints,17132
kultarr_fcm_eco1,exceptions,35
kultarr_fcm_eco1,hold_slack_ns,0.087255
kultarr_fcm_eco1,max_delays_ns,58.3333
kultarr_fcm_eco1,multicycles,3
kultarr_fcm_eco1,period_ns,8.3333
kultarr_fcm_eco1,power_mw,64.9254
kultarr_fcm_eco1,setup_slack_ns,0.89161
kultarr_fcm_eco1,synth_cells,39852
kultarr_fcm_eco1,timed_endpoints,35144
kultarr_fcm_eco1,wire_length_um,3.73675e+06
