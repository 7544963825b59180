name,figure,value
almonte_emt,bench_cycles,14269
almonte_emt,bench_latency_cycles,10
almonte_emt,bench_lookups_per_16_cycles,15
almonte_emt,bench_window_end_ns,11533.1
almonte_emt,bench_window_start_ns,7519.5
almonte_emt,cell_area_um2,2265.35
almonte_emt,core_area_um2,198560
almonte_emt,die_area_um2,201638
almonte_emt,excepted_endpoints,344
almonte_emt,exceptions,18
almonte_emt,hold_slack_ns,0.011699
almonte_emt,max_delays_ns,0.9
almonte_emt,period_ns,0.98
almonte_emt,power_mw,450.851
almonte_emt,setup_slack_ns,0.033156
almonte_emt,synth_cells,10915
almonte_emt,timed_endpoints,9650
almonte_emt,wire_length_um,266638
almonte_emt_943,bench_cycles,14490
almonte_emt_943,bench_latency_cycles,10
almonte_emt_943,bench_lookups_per_16_cycles,15
almonte_emt_943,bench_window_end_ns,11321.9
almonte_emt_943,bench_window_start_ns,7455.7
almonte_emt_943,cell_area_um2,2265.35
almonte_emt_943,core_area_um2,198560
almonte_emt_943,die_area_um2,201638
almonte_emt_943,excepted_endpoints,344
almonte_emt_943,exceptions,18
almonte_emt_943,hold_slack_ns,0.012165
almonte_emt_943,max_delays_ns,0.9
almonte_emt_943,period_ns,0.943
almonte_emt_943,power_mw,456.712
almonte_emt_943,setup_slack_ns,0.008536
almonte_emt_943,synth_cells,10915
almonte_emt_943,timed_endpoints,9650
almonte_emt_943,wire_length_um,266638
emt_bank,bench_cycles,14269
emt_bank,bench_latency_cycles,10
emt_bank,bench_lookups_per_16_cycles,15
emt_bank,bench_window_end_ns,11533.1
emt_bank,bench_window_start_ns,7519.5
emt_bank,cell_area_um2,1929.72
emt_bank,core_area_um2,14913.4
emt_bank,die_area_um2,15183.9
emt_bank,excepted_endpoints,0
emt_bank,exceptions,2
emt_bank,hold_slack_ns,0.002795
emt_bank,period_ns,0.98
emt_bank,power_mw,55.4069
emt_bank,setup_slack_ns,0.055975
emt_bank,synth_cells,9546
emt_bank,timed_endpoints,9766
emt_bank,wire_length_um,136631
emt_bank_943,bench_cycles,14490
emt_bank_943,bench_latency_cycles,10
emt_bank_943,bench_lookups_per_16_cycles,15
emt_bank_943,bench_window_end_ns,11321.9
emt_bank_943,bench_window_start_ns,7455.7
emt_bank_943,cell_area_um2,1932.49
emt_bank_943,core_area_um2,14913.4
emt_bank_943,die_area_um2,15183.9
emt_bank_943,excepted_endpoints,0
emt_bank_943,exceptions,2
emt_bank_943,hold_slack_ns,0.004598
emt_bank_943,period_ns,0.943
emt_bank_943,power_mw,56.0993
emt_bank_943,setup_slack_ns,0.039391
emt_bank_943,synth_cells,9546
emt_bank_943,timed_endpoints,9766
emt_bank_943,wire_length_um,136640
