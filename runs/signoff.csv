name,figure,value
l1d_bank,bench_cycles,4000
l1d_bank,bench_fill_evict_rate,0.059
l1d_bank,bench_fill_rate,0.091
l1d_bank,bench_load_rate,2
l1d_bank,bench_store_rate,0.5
l1d_bank,bench_store_rate_dirty,0.5
l1d_bank,bench_workload_end_ns,6770.3
l1d_bank,bench_workload_start_ns,2486.3
l1d_bank,cell_area_um2,2298.6
l1d_bank,core_area_um2,15076.2
l1d_bank,die_area_um2,15076.2
l1d_bank,excepted_endpoints,1
l1d_bank,exceptions,3
l1d_bank,hold_slack_ns,0.012565
l1d_bank,period_ns,1.071
l1d_bank,power_mw,18.8165
l1d_bank,setup_slack_ns,0.074249
l1d_bank,synth_cells,8753
l1d_bank,timed_endpoints,13580
l1d_bank,wire_length_um,173434
l1d_bank_1066,bench_cycles,4000
l1d_bank_1066,bench_fill_evict_rate,0.059
l1d_bank_1066,bench_fill_rate,0.091
l1d_bank_1066,bench_load_rate,2
l1d_bank_1066,bench_store_rate,0.5
l1d_bank_1066,bench_store_rate_dirty,0.5
l1d_bank_1066,bench_workload_end_ns,5935.4
l1d_bank_1066,bench_workload_start_ns,2187.4
l1d_bank_1066,cell_area_um2,2615.24
l1d_bank_1066,core_area_um2,15076.2
l1d_bank_1066,die_area_um2,15076.2
l1d_bank_1066,excepted_endpoints,1
l1d_bank_1066,exceptions,3
l1d_bank_1066,hold_slack_ns,0.011933
l1d_bank_1066,period_ns,0.937
l1d_bank_1066,power_mw,21.6435
l1d_bank_1066,setup_slack_ns,0.037327
l1d_bank_1066,synth_cells,8772
l1d_bank_1066,timed_endpoints,13580
l1d_bank_1066,wire_length_um,177948
l1d_bank_eco,bench_cycles,4000
l1d_bank_eco,bench_fill_evict_rate,0.059
l1d_bank_eco,bench_fill_rate,0.091
l1d_bank_eco,bench_load_rate,2
l1d_bank_eco,bench_store_rate,0.5
l1d_bank_eco,bench_store_rate_dirty,0.5
l1d_bank_eco,bench_workload_end_ns,6770.3
l1d_bank_eco,bench_workload_start_ns,2486.3
l1d_bank_eco,cell_area_um2,2345.6
l1d_bank_eco,core_area_um2,15076.2
l1d_bank_eco,die_area_um2,15076.2
l1d_bank_eco,excepted_endpoints,1
l1d_bank_eco,exceptions,3
l1d_bank_eco,hold_slack_ns,0.009707
l1d_bank_eco,period_ns,1.071
l1d_bank_eco,power_mw,18.8238
l1d_bank_eco,setup_slack_ns,0.053953
l1d_bank_eco,synth_cells,14970
l1d_bank_eco,timed_endpoints,13580
l1d_bank_eco,wire_length_um,173807
l1d_bank_rev3,bench_cycles,4000
l1d_bank_rev3,bench_fill_evict_rate,0.059
l1d_bank_rev3,bench_fill_rate,0.091
l1d_bank_rev3,bench_load_rate,2
l1d_bank_rev3,bench_store_rate,0.5
l1d_bank_rev3,bench_store_rate_dirty,0.5
l1d_bank_rev3,bench_workload_end_ns,6770.3
l1d_bank_rev3,bench_workload_start_ns,2486.3
l1d_bank_rev3,cell_area_um2,2377.09
l1d_bank_rev3,core_area_um2,15076.2
l1d_bank_rev3,die_area_um2,15076.2
l1d_bank_rev3,excepted_endpoints,1
l1d_bank_rev3,exceptions,3
l1d_bank_rev3,hold_slack_ns,0.009707
l1d_bank_rev3,period_ns,1.071
l1d_bank_rev3,power_mw,18.824
l1d_bank_rev3,setup_slack_ns,0.054933
l1d_bank_rev3,synth_cells,15566
l1d_bank_rev3,timed_endpoints,13580
l1d_bank_rev3,wire_length_um,173964
l1d_cache,bench_cycles,4000
l1d_cache,bench_fill_evict_rate,0.059
l1d_cache,bench_fill_rate,0.091
l1d_cache,bench_load_rate,2
l1d_cache,bench_store_rate,0.5
l1d_cache,bench_store_rate_dirty,0.5
l1d_cache,bench_workload_end_ns,6770.3
l1d_cache,bench_workload_start_ns,2486.3
l1d_cache,cell_area_um2,5895.61
l1d_cache,core_area_um2,142899
l1d_cache,die_area_um2,142899
l1d_cache,excepted_endpoints,302
l1d_cache,exceptions,9
l1d_cache,hold_slack_ns,0.007116
l1d_cache,max_delays_ns,1.071
l1d_cache,period_ns,1.071
l1d_cache,power_mw,102.101
l1d_cache,setup_slack_ns,0.022934
l1d_cache,synth_cells,20096
l1d_cache,timed_endpoints,20835
l1d_cache,wire_length_um,930558
l1d_cache_1066,bench_cycles,4000
l1d_cache_1066,bench_fill_evict_rate,0.059
l1d_cache_1066,bench_fill_rate,0.091
l1d_cache_1066,bench_load_rate,2
l1d_cache_1066,bench_store_rate,0.5
l1d_cache_1066,bench_store_rate_dirty,0.5
l1d_cache_1066,bench_workload_end_ns,5935.4
l1d_cache_1066,bench_workload_start_ns,2187.4
l1d_cache_1066,cell_area_um2,6907.54
l1d_cache_1066,core_area_um2,142899
l1d_cache_1066,die_area_um2,142899
l1d_cache_1066,excepted_endpoints,302
l1d_cache_1066,exceptions,9
l1d_cache_1066,hold_slack_ns,0.012405
l1d_cache_1066,max_delays_ns,0.937
l1d_cache_1066,period_ns,0.937
l1d_cache_1066,power_mw,118.762
l1d_cache_1066,setup_slack_ns,0.004153
l1d_cache_1066,synth_cells,20086
l1d_cache_1066,timed_endpoints,20839
l1d_cache_1066,wire_length_um,916313
l1d_cache_eco,bench_cycles,4000
l1d_cache_eco,bench_fill_evict_rate,0.059
l1d_cache_eco,bench_fill_rate,0.091
l1d_cache_eco,bench_load_rate,2
l1d_cache_eco,bench_store_rate,0.5
l1d_cache_eco,bench_store_rate_dirty,0.5
l1d_cache_eco,bench_workload_end_ns,6770.3
l1d_cache_eco,bench_workload_start_ns,2486.3
l1d_cache_eco,cell_area_um2,5910.19
l1d_cache_eco,core_area_um2,142899
l1d_cache_eco,die_area_um2,142899
l1d_cache_eco,excepted_endpoints,302
l1d_cache_eco,exceptions,9
l1d_cache_eco,hold_slack_ns,0.014163
l1d_cache_eco,max_delays_ns,1.071
l1d_cache_eco,period_ns,1.071
l1d_cache_eco,power_mw,102.142
l1d_cache_eco,setup_slack_ns,0.018889
l1d_cache_eco,synth_cells,49387
l1d_cache_eco,timed_endpoints,20835
l1d_cache_eco,wire_length_um,936742
l1d_cache_rev3,bench_cycles,4000
l1d_cache_rev3,bench_fill_evict_rate,0.059
l1d_cache_rev3,bench_fill_rate,0.091
l1d_cache_rev3,bench_load_rate,2
l1d_cache_rev3,bench_store_rate,0.5
l1d_cache_rev3,bench_store_rate_dirty,0.5
l1d_cache_rev3,bench_workload_end_ns,6770.3
l1d_cache_rev3,bench_workload_start_ns,2486.3
l1d_cache_rev3,cell_area_um2,6021.32
l1d_cache_rev3,core_area_um2,142899
l1d_cache_rev3,die_area_um2,142899
l1d_cache_rev3,excepted_endpoints,302
l1d_cache_rev3,exceptions,9
l1d_cache_rev3,hold_slack_ns,0.013979
l1d_cache_rev3,max_delays_ns,1.071
l1d_cache_rev3,period_ns,1.071
l1d_cache_rev3,power_mw,102.149
l1d_cache_rev3,setup_slack_ns,0.018835
l1d_cache_rev3,synth_cells,20126
l1d_cache_rev3,timed_endpoints,20835
l1d_cache_rev3,wire_length_um,938207
l1d_cache_rev4,bench_cycles,4000
l1d_cache_rev4,bench_fill_evict_rate,0.059
l1d_cache_rev4,bench_fill_rate,0.091
l1d_cache_rev4,bench_load_rate,2
l1d_cache_rev4,bench_store_rate,0.5
l1d_cache_rev4,bench_store_rate_dirty,0.5
l1d_cache_rev4,bench_workload_end_ns,6770.3
l1d_cache_rev4,bench_workload_start_ns,2486.3
l1d_cache_rev4,cell_area_um2,6021.32
l1d_cache_rev4,core_area_um2,142899
l1d_cache_rev4,die_area_um2,142899
l1d_cache_rev4,excepted_endpoints,302
l1d_cache_rev4,exceptions,9
l1d_cache_rev4,hold_slack_ns,0.014001
l1d_cache_rev4,max_delays_ns,1.071
l1d_cache_rev4,period_ns,1.071
l1d_cache_rev4,power_mw,102.152
l1d_cache_rev4,setup_slack_ns,0.018945
l1d_cache_rev4,synth_cells,20084
l1d_cache_rev4,timed_endpoints,20839
l1d_cache_rev4,wire_length_um,938698
