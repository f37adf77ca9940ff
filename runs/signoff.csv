name,figure,value
l1d_bank,bench_cycles,4000
l1d_bank,bench_fill_evict_rate,0.059
l1d_bank,bench_fill_rate,0.091
l1d_bank,bench_load_rate,2
l1d_bank,bench_load_rate_own_streams,2
l1d_bank,bench_load_rate_shared_stream,2
l1d_bank,bench_store_rate,0.5
l1d_bank,bench_store_rate_dirty,0.5
l1d_bank,bench_store_rate_own_streams,0.25
l1d_bank,bench_store_rate_shared_stream,0.25
l1d_bank,bench_workload_end_ns,6770.3
l1d_bank,bench_workload_start_ns,2486.3
l1d_bank,bench_workload_store_rate,0.25
l1d_bank,cell_area_um2,2298.6
l1d_bank,core_area_um2,15076.2
l1d_bank,die_area_um2,15076.2
l1d_bank,excepted_endpoints,1
l1d_bank,exceptions,3
l1d_bank,hold_slack_ns,0.012565
l1d_bank,period_ns,1.071
l1d_bank,power_mw,19.0174
l1d_bank,setup_slack_ns,0.074249
l1d_bank,synth_cells,8753
l1d_bank,timed_endpoints,13580
l1d_bank,wire_length_um,173434
l1d_bank_1066,bench_cycles,4000
l1d_bank_1066,bench_fill_evict_rate,0.059
l1d_bank_1066,bench_fill_rate,0.091
l1d_bank_1066,bench_load_rate,2
l1d_bank_1066,bench_load_rate_own_streams,2
l1d_bank_1066,bench_load_rate_shared_stream,2
l1d_bank_1066,bench_store_rate,0.5
l1d_bank_1066,bench_store_rate_dirty,0.5
l1d_bank_1066,bench_store_rate_own_streams,0.25
l1d_bank_1066,bench_store_rate_shared_stream,0.25
l1d_bank_1066,bench_workload_end_ns,5935.4
l1d_bank_1066,bench_workload_start_ns,2187.4
l1d_bank_1066,bench_workload_store_rate,0.25
l1d_bank_1066,cell_area_um2,2615.24
l1d_bank_1066,core_area_um2,15076.2
l1d_bank_1066,die_area_um2,15076.2
l1d_bank_1066,excepted_endpoints,1
l1d_bank_1066,exceptions,3
l1d_bank_1066,hold_slack_ns,0.011933
l1d_bank_1066,period_ns,0.937
l1d_bank_1066,power_mw,21.884
l1d_bank_1066,setup_slack_ns,0.037327
l1d_bank_1066,synth_cells,8772
l1d_bank_1066,timed_endpoints,13580
l1d_bank_1066,wire_length_um,177948
l1d_bank_eco,bench_cycles,4000
l1d_bank_eco,bench_fill_evict_rate,0.059
l1d_bank_eco,bench_fill_rate,0.091
l1d_bank_eco,bench_load_rate,2
l1d_bank_eco,bench_load_rate_own_streams,2
l1d_bank_eco,bench_load_rate_shared_stream,2
l1d_bank_eco,bench_store_rate,0.5
l1d_bank_eco,bench_store_rate_dirty,0.5
l1d_bank_eco,bench_store_rate_own_streams,0.25
l1d_bank_eco,bench_store_rate_shared_stream,0.25
l1d_bank_eco,bench_workload_end_ns,6770.3
l1d_bank_eco,bench_workload_start_ns,2486.3
l1d_bank_eco,bench_workload_store_rate,0.25
l1d_bank_eco,cell_area_um2,2345.6
l1d_bank_eco,core_area_um2,15076.2
l1d_bank_eco,die_area_um2,15076.2
l1d_bank_eco,excepted_endpoints,1
l1d_bank_eco,exceptions,3
l1d_bank_eco,hold_slack_ns,0.009707
l1d_bank_eco,period_ns,1.071
l1d_bank_eco,power_mw,19.026
l1d_bank_eco,setup_slack_ns,0.053953
l1d_bank_eco,synth_cells,14970
l1d_bank_eco,timed_endpoints,13580
l1d_bank_eco,wire_length_um,173807
l1d_bank_rev3,bench_cycles,4000
l1d_bank_rev3,bench_fill_evict_rate,0.059
l1d_bank_rev3,bench_fill_rate,0.091
l1d_bank_rev3,bench_load_rate,2
l1d_bank_rev3,bench_load_rate_own_streams,2
l1d_bank_rev3,bench_load_rate_shared_stream,2
l1d_bank_rev3,bench_store_rate,0.5
l1d_bank_rev3,bench_store_rate_dirty,0.5
l1d_bank_rev3,bench_store_rate_own_streams,0.25
l1d_bank_rev3,bench_store_rate_shared_stream,0.25
l1d_bank_rev3,bench_workload_end_ns,6770.3
l1d_bank_rev3,bench_workload_start_ns,2486.3
l1d_bank_rev3,bench_workload_store_rate,0.25
l1d_bank_rev3,cell_area_um2,2377.09
l1d_bank_rev3,core_area_um2,15076.2
l1d_bank_rev3,die_area_um2,15076.2
l1d_bank_rev3,excepted_endpoints,1
l1d_bank_rev3,exceptions,3
l1d_bank_rev3,hold_slack_ns,0.009707
l1d_bank_rev3,period_ns,1.071
l1d_bank_rev3,power_mw,19.0262
l1d_bank_rev3,setup_slack_ns,0.054933
l1d_bank_rev3,synth_cells,15566
l1d_bank_rev3,timed_endpoints,13580
l1d_bank_rev3,wire_length_um,173964
l1d_cache,bench_cycles,4000
l1d_cache,bench_fill_evict_rate,0.059
l1d_cache,bench_fill_rate,0.091
l1d_cache,bench_load_rate,2
l1d_cache,bench_load_rate_own_streams,2
l1d_cache,bench_load_rate_shared_stream,2
l1d_cache,bench_store_rate,0.5
l1d_cache,bench_store_rate_dirty,0.5
l1d_cache,bench_store_rate_own_streams,0.25
l1d_cache,bench_store_rate_shared_stream,0.25
l1d_cache,bench_workload_end_ns,6770.3
l1d_cache,bench_workload_start_ns,2486.3
l1d_cache,bench_workload_store_rate,0.25
l1d_cache,cell_area_um2,5848.52
l1d_cache,core_area_um2,142899
l1d_cache,die_area_um2,142899
l1d_cache,excepted_endpoints,302
l1d_cache,exceptions,9
l1d_cache,hold_slack_ns,0.01676
l1d_cache,max_delays_ns,1.071
l1d_cache,period_ns,1.071
l1d_cache,power_mw,103.44
l1d_cache,setup_slack_ns,0.022401
l1d_cache,synth_cells,20078
l1d_cache,timed_endpoints,20875
l1d_cache,wire_length_um,926790
l1d_cache_1066,bench_cycles,4000
l1d_cache_1066,bench_fill_evict_rate,0.059
l1d_cache_1066,bench_fill_rate,0.091
l1d_cache_1066,bench_load_rate,2
l1d_cache_1066,bench_load_rate_own_streams,2
l1d_cache_1066,bench_load_rate_shared_stream,2
l1d_cache_1066,bench_store_rate,0.5
l1d_cache_1066,bench_store_rate_dirty,0.5
l1d_cache_1066,bench_store_rate_own_streams,0.25
l1d_cache_1066,bench_store_rate_shared_stream,0.25
l1d_cache_1066,bench_workload_end_ns,5935.4
l1d_cache_1066,bench_workload_start_ns,2187.4
l1d_cache_1066,bench_workload_store_rate,0.25
l1d_cache_1066,cell_area_um2,6781.25
l1d_cache_1066,core_area_um2,142899
l1d_cache_1066,die_area_um2,142899
l1d_cache_1066,excepted_endpoints,302
l1d_cache_1066,exceptions,9
l1d_cache_1066,hold_slack_ns,0.006937
l1d_cache_1066,max_delays_ns,0.937
l1d_cache_1066,period_ns,0.937
l1d_cache_1066,power_mw,119.689
l1d_cache_1066,setup_slack_ns,0.015246
l1d_cache_1066,synth_cells,20039
l1d_cache_1066,timed_endpoints,20879
l1d_cache_1066,wire_length_um,945985
l1d_cache_eco,bench_cycles,4000
l1d_cache_eco,bench_fill_evict_rate,0.059
l1d_cache_eco,bench_fill_rate,0.091
l1d_cache_eco,bench_load_rate,2
l1d_cache_eco,bench_load_rate_own_streams,2
l1d_cache_eco,bench_load_rate_shared_stream,2
l1d_cache_eco,bench_store_rate,0.5
l1d_cache_eco,bench_store_rate_dirty,0.5
l1d_cache_eco,bench_store_rate_own_streams,0.25
l1d_cache_eco,bench_store_rate_shared_stream,0.25
l1d_cache_eco,bench_workload_end_ns,6770.3
l1d_cache_eco,bench_workload_start_ns,2486.3
l1d_cache_eco,bench_workload_store_rate,0.25
l1d_cache_eco,cell_area_um2,5847.06
l1d_cache_eco,core_area_um2,142899
l1d_cache_eco,die_area_um2,142899
l1d_cache_eco,excepted_endpoints,302
l1d_cache_eco,exceptions,9
l1d_cache_eco,hold_slack_ns,0.018248
l1d_cache_eco,max_delays_ns,1.071
l1d_cache_eco,period_ns,1.071
l1d_cache_eco,power_mw,103.421
l1d_cache_eco,setup_slack_ns,0.019633
l1d_cache_eco,synth_cells,48447
l1d_cache_eco,timed_endpoints,20875
l1d_cache_eco,wire_length_um,926621
l1d_cache_rev3,bench_cycles,4000
l1d_cache_rev3,bench_fill_evict_rate,0.059
l1d_cache_rev3,bench_fill_rate,0.091
l1d_cache_rev3,bench_load_rate,2
l1d_cache_rev3,bench_load_rate_own_streams,2
l1d_cache_rev3,bench_load_rate_shared_stream,2
l1d_cache_rev3,bench_store_rate,0.5
l1d_cache_rev3,bench_store_rate_dirty,0.5
l1d_cache_rev3,bench_store_rate_own_streams,0.25
l1d_cache_rev3,bench_store_rate_shared_stream,0.25
l1d_cache_rev3,bench_workload_end_ns,6770.3
l1d_cache_rev3,bench_workload_start_ns,2486.3
l1d_cache_rev3,bench_workload_store_rate,0.25
l1d_cache_rev3,cell_area_um2,5957.5
l1d_cache_rev3,core_area_um2,142899
l1d_cache_rev3,die_area_um2,142899
l1d_cache_rev3,excepted_endpoints,302
l1d_cache_rev3,exceptions,9
l1d_cache_rev3,hold_slack_ns,0.01859
l1d_cache_rev3,max_delays_ns,1.071
l1d_cache_rev3,period_ns,1.071
l1d_cache_rev3,power_mw,103.429
l1d_cache_rev3,setup_slack_ns,0.018677
l1d_cache_rev3,synth_cells,20166
l1d_cache_rev3,timed_endpoints,20875
l1d_cache_rev3,wire_length_um,928164
l1d_cache_rev4,bench_cycles,4000
l1d_cache_rev4,bench_fill_evict_rate,0.059
l1d_cache_rev4,bench_fill_rate,0.091
l1d_cache_rev4,bench_load_rate,2
l1d_cache_rev4,bench_load_rate_own_streams,2
l1d_cache_rev4,bench_load_rate_shared_stream,2
l1d_cache_rev4,bench_store_rate,0.5
l1d_cache_rev4,bench_store_rate_dirty,0.5
l1d_cache_rev4,bench_store_rate_own_streams,0.25
l1d_cache_rev4,bench_store_rate_shared_stream,0.25
l1d_cache_rev4,bench_workload_end_ns,6770.3
l1d_cache_rev4,bench_workload_start_ns,2486.3
l1d_cache_rev4,bench_workload_store_rate,0.25
l1d_cache_rev4,cell_area_um2,5957.5
l1d_cache_rev4,core_area_um2,142899
l1d_cache_rev4,die_area_um2,142899
l1d_cache_rev4,excepted_endpoints,302
l1d_cache_rev4,exceptions,9
l1d_cache_rev4,hold_slack_ns,0.018592
l1d_cache_rev4,max_delays_ns,1.071
l1d_cache_rev4,period_ns,1.071
l1d_cache_rev4,power_mw,103.432
l1d_cache_rev4,setup_slack_ns,0.018639
l1d_cache_rev4,synth_cells,20142
l1d_cache_rev4,timed_endpoints,20879
l1d_cache_rev4,wire_length_um,928786
