name,figure,value
hayange_dpp,bench_build_rate_pct,100
hayange_dpp,bench_raster_cycles_per_bin,4
hayange_dpp,bench_test_rate_pct,100
hayange_dpp,bench_verdict_latency_cycles,5
hayange_dpp,cell_area_um2,5398.04
hayange_dpp,core_area_um2,44546.6
hayange_dpp,die_area_um2,46441.5
hayange_dpp,excepted_endpoints,4
hayange_dpp,exceptions,5
hayange_dpp,hold_slack_ns,0.005253
hayange_dpp,max_delays_ns,0.5
hayange_dpp,period_ns,1.176
hayange_dpp,power_mw,102.383
hayange_dpp,setup_slack_ns,0.01233
hayange_dpp,synth_cells,41945
hayange_dpp,timed_endpoints,22726
hayange_dpp,wire_length_um,274136
hayange_dpp_eco,bench_build_rate_pct,100
hayange_dpp_eco,bench_raster_cycles_per_bin,4
hayange_dpp_eco,bench_test_rate_pct,100
hayange_dpp_eco,bench_verdict_latency_cycles,5
hayange_dpp_eco,cell_area_um2,5401.76
hayange_dpp_eco,core_area_um2,44546.6
hayange_dpp_eco,die_area_um2,46441.5
hayange_dpp_eco,excepted_endpoints,4
hayange_dpp_eco,exceptions,5
hayange_dpp_eco,hold_slack_ns,0.005474
hayange_dpp_eco,max_delays_ns,0.5
hayange_dpp_eco,period_ns,1.176
hayange_dpp_eco,power_mw,101.791
hayange_dpp_eco,setup_slack_ns,0.012406
hayange_dpp_eco,synth_cells,42599
hayange_dpp_eco,timed_endpoints,22731
hayange_dpp_eco,wire_length_um,274975
hayange_dpp_fast,bench_build_rate_pct,100
hayange_dpp_fast,bench_raster_cycles_per_bin,4
hayange_dpp_fast,bench_test_rate_pct,100
hayange_dpp_fast,bench_verdict_latency_cycles,5
hayange_dpp_fast,cell_area_um2,6011.16
hayange_dpp_fast,core_area_um2,44546.6
hayange_dpp_fast,die_area_um2,46441.5
hayange_dpp_fast,excepted_endpoints,4
hayange_dpp_fast,exceptions,5
hayange_dpp_fast,hold_slack_ns,0.007216
hayange_dpp_fast,max_delays_ns,0.5
hayange_dpp_fast,period_ns,1
hayange_dpp_fast,power_mw,119.036
hayange_dpp_fast,setup_slack_ns,0.011822
hayange_dpp_fast,synth_cells,47569
hayange_dpp_fast,timed_endpoints,22754
hayange_dpp_fast,wire_length_um,301191
hayange_dpp_metal_eco,bench_build_rate_pct,100
hayange_dpp_metal_eco,bench_raster_cycles_per_bin,4
hayange_dpp_metal_eco,bench_test_rate_pct,100
hayange_dpp_metal_eco,bench_verdict_latency_cycles,5
hayange_dpp_metal_eco,cell_area_um2,5401.76
hayange_dpp_metal_eco,core_area_um2,44546.6
hayange_dpp_metal_eco,die_area_um2,46441.5
hayange_dpp_metal_eco,excepted_endpoints,4
hayange_dpp_metal_eco,exceptions,5
hayange_dpp_metal_eco,hold_slack_ns,0.00517
hayange_dpp_metal_eco,max_delays_ns,0.5
hayange_dpp_metal_eco,period_ns,1.176
hayange_dpp_metal_eco,power_mw,100.919
hayange_dpp_metal_eco,setup_slack_ns,0.012406
hayange_dpp_metal_eco,synth_cells,42413
hayange_dpp_metal_eco,timed_endpoints,22733
hayange_dpp_metal_eco,wire_length_um,275103
