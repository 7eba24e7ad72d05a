name,figure,value
filter_bank,bench_cycles,10382
filter_bank,bench_full_sets_lookups_per_kcycle,1600
filter_bank,bench_full_sets_retries,0
filter_bank,bench_lookup_latency_cycles,7
filter_bank,bench_lookups_per_kcycle,2000
filter_bank,bench_records_in_use_max,16
filter_bank,cell_area_um2,5037.81
filter_bank,core_area_um2,19070.8
filter_bank,die_area_um2,20299.5
filter_bank,excepted_endpoints,0
filter_bank,exceptions,1
filter_bank,hold_slack_ns,0.014316
filter_bank,period_ns,0.943
filter_bank,power_mw,38.0921
filter_bank,setup_slack_ns,0.07249
filter_bank,synth_cells,25449
filter_bank,timed_endpoints,27846
filter_bank,wire_length_um,318724
filter_bank-eco,bench_cycles,10382
filter_bank-eco,bench_full_sets_lookups_per_kcycle,1600
filter_bank-eco,bench_full_sets_retries,0
filter_bank-eco,bench_lookup_latency_cycles,7
filter_bank-eco,bench_lookups_per_kcycle,2000
filter_bank-eco,bench_records_in_use_max,13
filter_bank-eco,cell_area_um2,5165.77
filter_bank-eco,core_area_um2,19070.8
filter_bank-eco,die_area_um2,20299.5
filter_bank-eco,excepted_endpoints,0
filter_bank-eco,exceptions,1
filter_bank-eco,hold_slack_ns,0.013732
filter_bank-eco,period_ns,0.943
filter_bank-eco,power_mw,38.0908
filter_bank-eco,setup_slack_ns,0.100071
filter_bank-eco,synth_cells,26706
filter_bank-eco,timed_endpoints,28294
filter_bank-eco,wire_length_um,320672
skua_rs,bench_cycles,10382
skua_rs,bench_full_sets_lookups_per_kcycle,1600
skua_rs,bench_full_sets_retries,0
skua_rs,bench_lookup_latency_cycles,7
skua_rs,bench_lookups_per_kcycle,2000
skua_rs,bench_records_in_use_max,16
skua_rs,cell_area_um2,3903.08
skua_rs,core_area_um2,89128.9
skua_rs,die_area_um2,94479.2
skua_rs,excepted_endpoints,528
skua_rs,exceptions,11
skua_rs,hold_slack_ns,0.010757
skua_rs,max_delays_ns,1.5
skua_rs,period_ns,0.943
skua_rs,power_mw,191.498
skua_rs,setup_slack_ns,0.072266
skua_rs,synth_cells,16574
skua_rs,timed_endpoints,27068
skua_rs,wire_length_um,477609
skua_rs-eco,bench_cycles,10382
skua_rs-eco,bench_full_sets_lookups_per_kcycle,1600
skua_rs-eco,bench_full_sets_retries,0
skua_rs-eco,bench_lookup_latency_cycles,7
skua_rs-eco,bench_lookups_per_kcycle,2000
skua_rs-eco,bench_records_in_use_max,13
skua_rs-eco,cell_area_um2,5626.41
skua_rs-eco,core_area_um2,95189.5
skua_rs-eco,die_area_um2,100652
skua_rs-eco,excepted_endpoints,516
skua_rs-eco,exceptions,11
skua_rs-eco,hold_slack_ns,0.010113
skua_rs-eco,max_delays_ns,1.5
skua_rs-eco,period_ns,0.943
skua_rs-eco,power_mw,194.634
skua_rs-eco,setup_slack_ns,0.02383
skua_rs-eco,synth_cells,24508
skua_rs-eco,timed_endpoints,37152
skua_rs-eco,wire_length_um,586928
