name,figure,value
filter_bank,bench_cycles,10234
filter_bank,bench_lookup_latency_cycles,7
filter_bank,bench_lookups_per_kcycle,2000
filter_bank,cell_area_um2,5153.02
filter_bank,core_area_um2,18853.3
filter_bank,die_area_um2,20075.3
filter_bank,excepted_endpoints,0
filter_bank,exceptions,1
filter_bank,hold_slack_ns,0.009193
filter_bank,period_ns,0.943
filter_bank,power_mw,37.7104
filter_bank,setup_slack_ns,0.09707
filter_bank,synth_cells,24582
filter_bank,timed_endpoints,27644
filter_bank,wire_length_um,296897
