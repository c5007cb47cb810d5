name,figure,value
hayange_dpp,bench_build_rate_pct,100
hayange_dpp,bench_raster_cycles_per_bin,4
hayange_dpp,bench_test_rate_pct,100
hayange_dpp,bench_verdict_latency_cycles,5
hayange_dpp,cell_area_um2,5330.13
hayange_dpp,core_area_um2,44546.6
hayange_dpp,die_area_um2,46441.5
hayange_dpp,excepted_endpoints,4
hayange_dpp,exceptions,6
hayange_dpp,hold_slack_ns,0.00442
hayange_dpp,max_delays_ns,0.5
hayange_dpp,period_ns,1.176
hayange_dpp,power_mw,101.999
hayange_dpp,setup_slack_ns,0.019587
hayange_dpp,synth_cells,41945
hayange_dpp,timed_endpoints,18846
hayange_dpp,wire_length_um,272379
