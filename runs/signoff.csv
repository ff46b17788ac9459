name,figure,value
ttc_bank,bench_feedthrough_cycles,2
ttc_bank,bench_fill_interval_cycles,2
ttc_bank,bench_hit_latency_cycles,11
ttc_bank,bench_sequential_write_pct,53
ttc_bank,bench_set_write_interval_cycles,1.9
ttc_bank,bench_throughput_pct,100
ttc_bank,cell_area_um2,12233.4
ttc_bank,core_area_um2,41022
ttc_bank,die_area_um2,42022
ttc_bank,excepted_endpoints,0
ttc_bank,exceptions,2
ttc_bank,hold_slack_ns,-0.006907
ttc_bank,period_ns,0.8333
ttc_bank,power_mw,100.311
ttc_bank,setup_slack_ns,-0.252402
ttc_bank,synth_cells,70317
ttc_bank,timed_endpoints,60322
ttc_bank,wire_length_um,1.18161e+06
