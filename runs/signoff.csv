name,figure,value
cmc_bank,bench_cycles,21902
cmc_bank,bench_hit_latency_cycles,7
cmc_bank,bench_lookups_per_kcycle,3980
cmc_bank,bench_same_macro_lookups_per_kcycle,3824
cmc_bank,cell_area_um2,4585.12
cmc_bank,core_area_um2,13268
cmc_bank,die_area_um2,14287
cmc_bank,excepted_endpoints,0
cmc_bank,exceptions,2
cmc_bank,hold_slack_ns,0.001876
cmc_bank,period_ns,0.943
cmc_bank,power_mw,35.7792
cmc_bank,setup_slack_ns,0.010069
cmc_bank,synth_cells,29715
cmc_bank,timed_endpoints,22074
cmc_bank,wire_length_um,213642
cmc_top,bench_cycles,21902
cmc_top,bench_hit_latency_cycles,7
cmc_top,bench_lookups_per_kcycle,3980
cmc_top,bench_same_macro_lookups_per_kcycle,3824
cmc_top,cell_area_um2,3711.41
cmc_top,core_area_um2,112173
cmc_top,die_area_um2,115249
cmc_top,excepted_endpoints,1854
cmc_top,exceptions,22
cmc_top,hold_slack_ns,0.006491
cmc_top,max_delays_ns,10.943
cmc_top,period_ns,0.943
cmc_top,power_mw,162.571
cmc_top,setup_slack_ns,0.020648
cmc_top,synth_cells,17214
cmc_top,timed_endpoints,26546
cmc_top,wire_length_um,455325
cmc_writeback,bench_cycles,21902
cmc_writeback,bench_hit_latency_cycles,7
cmc_writeback,bench_lookups_per_kcycle,3980
cmc_writeback,bench_same_macro_lookups_per_kcycle,3824
cmc_writeback,cell_area_um2,7617.42
cmc_writeback,core_area_um2,11985
cmc_writeback,die_area_um2,13168.2
cmc_writeback,excepted_endpoints,0
cmc_writeback,exceptions,2
cmc_writeback,hold_slack_ns,0.007983
cmc_writeback,period_ns,0.943
cmc_writeback,power_mw,10.3602
cmc_writeback,setup_slack_ns,0.011147
cmc_writeback,synth_cells,40831
cmc_writeback,timed_endpoints,41314
cmc_writeback,wire_length_um,438219
