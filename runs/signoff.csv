name,figure,value
filter_bank,bench_cycles,10382
filter_bank,bench_full_sets_lookups_per_kcycle,1600
filter_bank,bench_full_sets_retries,0
filter_bank,bench_lookup_latency_cycles,7
filter_bank,bench_lookups_per_kcycle,2000
filter_bank,bench_records_in_use_max,13
filter_bank,cell_area_um2,5017.24
filter_bank,core_area_um2,19070.8
filter_bank,die_area_um2,20299.5
filter_bank,excepted_endpoints,0
filter_bank,exceptions,1
filter_bank,hold_slack_ns,0.012601
filter_bank,period_ns,0.943
filter_bank,power_mw,37.7797
filter_bank,setup_slack_ns,0.097955
filter_bank,synth_cells,25821
filter_bank,timed_endpoints,28038
filter_bank,wire_length_um,293069
