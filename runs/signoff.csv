name,figure,value
cmc_bank,bench_cycles,7862
cmc_bank,bench_hit_latency_cycles,7
cmc_bank,bench_lookups_per_kcycle,4000
cmc_bank,bench_same_macro_lookups_per_kcycle,3200
cmc_bank,cell_area_um2,4550.91
cmc_bank,core_area_um2,13043.2
cmc_bank,die_area_um2,14052.8
cmc_bank,excepted_endpoints,0
cmc_bank,exceptions,2
cmc_bank,hold_slack_ns,0.001885
cmc_bank,period_ns,0.943
cmc_bank,power_mw,35.3086
cmc_bank,setup_slack_ns,0.012042
cmc_bank,synth_cells,29070
cmc_bank,timed_endpoints,22074
cmc_bank,wire_length_um,208737
cmc_top,bench_cycles,7862
cmc_top,bench_hit_latency_cycles,7
cmc_top,bench_lookups_per_kcycle,4000
cmc_top,bench_same_macro_lookups_per_kcycle,3200
cmc_top,cell_area_um2,3625.11
cmc_top,core_area_um2,112173
cmc_top,die_area_um2,115249
cmc_top,excepted_endpoints,1850
cmc_top,exceptions,18
cmc_top,hold_slack_ns,0.002165
cmc_top,max_delays_ns,10.943
cmc_top,period_ns,0.943
cmc_top,power_mw,159.302
cmc_top,setup_slack_ns,0.005435
cmc_top,synth_cells,16973
cmc_top,timed_endpoints,26282
cmc_top,wire_length_um,455680
cmc_writeback,bench_cycles,7862
cmc_writeback,bench_hit_latency_cycles,7
cmc_writeback,bench_lookups_per_kcycle,4000
cmc_writeback,bench_same_macro_lookups_per_kcycle,3200
cmc_writeback,cell_area_um2,7499.09
cmc_writeback,core_area_um2,11985
cmc_writeback,die_area_um2,13168.2
cmc_writeback,excepted_endpoints,0
cmc_writeback,exceptions,2
cmc_writeback,hold_slack_ns,0.007184
cmc_writeback,period_ns,0.943
cmc_writeback,power_mw,9.73183
cmc_writeback,setup_slack_ns,0.011606
cmc_writeback,synth_cells,40237
cmc_writeback,timed_endpoints,41106
cmc_writeback,wire_length_um,437165
