name,figure,value
ironwood_lpm,bench_lookup_latency_cycles,9
ironwood_lpm,bench_lookup_rate_pct,100
ironwood_lpm,cell_area_um2,4782.05
ironwood_lpm,core_area_um2,49400.3
ironwood_lpm,die_area_um2,50385
ironwood_lpm,excepted_endpoints,4
ironwood_lpm,exceptions,6
ironwood_lpm,hold_slack_ns,0.002015
ironwood_lpm,max_delays_ns,0.47
ironwood_lpm,period_ns,0.941
ironwood_lpm,power_mw,80.9114
ironwood_lpm,setup_slack_ns,0.047544
ironwood_lpm,synth_cells,24262
ironwood_lpm,timed_endpoints,29977
ironwood_lpm,wire_length_um,519781
ironwood_lpm_eco1,bench_lookup_latency_cycles,9
ironwood_lpm_eco1,bench_lookup_rate_pct,100
ironwood_lpm_eco1,cell_area_um2,4792.64
ironwood_lpm_eco1,core_area_um2,49400.3
ironwood_lpm_eco1,die_area_um2,50385
ironwood_lpm_eco1,excepted_endpoints,4
ironwood_lpm_eco1,exceptions,6
ironwood_lpm_eco1,hold_slack_ns,0.002712
ironwood_lpm_eco1,max_delays_ns,0.47
ironwood_lpm_eco1,period_ns,0.941
ironwood_lpm_eco1,power_mw,80.9521
ironwood_lpm_eco1,setup_slack_ns,0.047757
ironwood_lpm_eco1,synth_cells,24394
ironwood_lpm_eco1,timed_endpoints,29993
ironwood_lpm_eco1,wire_length_um,520285
ironwood_lpm_eco1_eco2,bench_lookup_latency_cycles,9
ironwood_lpm_eco1_eco2,bench_lookup_rate_pct,100
ironwood_lpm_eco1_eco2,cell_area_um2,4793.63
ironwood_lpm_eco1_eco2,core_area_um2,49400.3
ironwood_lpm_eco1_eco2,die_area_um2,50385
ironwood_lpm_eco1_eco2,excepted_endpoints,4
ironwood_lpm_eco1_eco2,exceptions,6
ironwood_lpm_eco1_eco2,hold_slack_ns,0.001862
ironwood_lpm_eco1_eco2,max_delays_ns,0.47
ironwood_lpm_eco1_eco2,period_ns,0.941
ironwood_lpm_eco1_eco2,power_mw,80.9545
ironwood_lpm_eco1_eco2,setup_slack_ns,0.023395
ironwood_lpm_eco1_eco2,synth_cells,24415
ironwood_lpm_eco1_eco2,timed_endpoints,29997
ironwood_lpm_eco1_eco2,wire_length_um,520499
ironwood_lpm_eco2,bench_lookup_latency_cycles,9
ironwood_lpm_eco2,bench_lookup_rate_pct,100
ironwood_lpm_eco2,cell_area_um2,4783.04
ironwood_lpm_eco2,core_area_um2,49400.3
ironwood_lpm_eco2,die_area_um2,50385
ironwood_lpm_eco2,excepted_endpoints,4
ironwood_lpm_eco2,exceptions,6
ironwood_lpm_eco2,hold_slack_ns,0.000821
ironwood_lpm_eco2,max_delays_ns,0.47
ironwood_lpm_eco2,period_ns,0.941
ironwood_lpm_eco2,power_mw,80.9139
ironwood_lpm_eco2,setup_slack_ns,0.02464
ironwood_lpm_eco2,synth_cells,24356
ironwood_lpm_eco2,timed_endpoints,29981
ironwood_lpm_eco2,wire_length_um,519997
ironwood_lpm_fast,bench_lookup_latency_cycles,9
ironwood_lpm_fast,bench_lookup_rate_pct,100
ironwood_lpm_fast,cell_area_um2,4772.97
ironwood_lpm_fast,core_area_um2,49400.3
ironwood_lpm_fast,die_area_um2,50385
ironwood_lpm_fast,excepted_endpoints,4
ironwood_lpm_fast,exceptions,6
ironwood_lpm_fast,hold_slack_ns,0.004332
ironwood_lpm_fast,max_delays_ns,0.886
ironwood_lpm_fast,period_ns,0.833
ironwood_lpm_fast,power_mw,90.9962
ironwood_lpm_fast,setup_slack_ns,0.013649
ironwood_lpm_fast,synth_cells,24262
ironwood_lpm_fast,timed_endpoints,29977
ironwood_lpm_fast,wire_length_um,520739
