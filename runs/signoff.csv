name,figure,value
ttc,bench_feedthrough_cycles,2
ttc,bench_hit_latency_cycles,11
ttc,bench_sequential_write_pct,53
ttc,bench_set_write_interval_cycles,1.9
ttc,bench_throughput_pct,100
ttc,cell_area_um2,9487.57
ttc,core_area_um2,268389
ttc,die_area_um2,273020
ttc,die_aspect,1.62955
ttc,excepted_endpoints,338
ttc,exceptions,16
ttc,hold_slack_ns,0.008055
ttc,max_delays_ns,0.8333
ttc,period_ns,0.8333
ttc,power_mw,515.87
ttc,setup_slack_ns,-0.010345
ttc,synth_cells,33853
ttc,timed_endpoints,54478
ttc,wire_length_um,1.22075e+06
ttc_bank,bench_feedthrough_cycles,2
ttc_bank,bench_hit_latency_cycles,11
ttc_bank,bench_sequential_write_pct,53
ttc_bank,bench_set_write_interval_cycles,1.9
ttc_bank,bench_throughput_pct,100
ttc_bank,cell_area_um2,13269.8
ttc_bank,core_area_um2,41095.5
ttc_bank,die_area_um2,42095.9
ttc_bank,excepted_endpoints,0
ttc_bank,exceptions,2
ttc_bank,hold_slack_ns,0.002421
ttc_bank,period_ns,0.8333
ttc_bank,power_mw,106.051
ttc_bank,setup_slack_ns,-0.137722
ttc_bank,synth_cells,72980
ttc_bank,timed_endpoints,64782
ttc_bank,wire_length_um,1.52396e+06
ttc_root,bench_feedthrough_cycles,2
ttc_root,bench_hit_latency_cycles,11
ttc_root,bench_sequential_write_pct,53
ttc_root,bench_set_write_interval_cycles,1.9
ttc_root,bench_throughput_pct,100
ttc_root,cell_area_um2,11009.9
ttc_root,core_area_um2,36668.1
ttc_root,die_area_um2,37640.4
ttc_root,excepted_endpoints,0
ttc_root,exceptions,2
ttc_root,hold_slack_ns,0.006545
ttc_root,period_ns,0.8333
ttc_root,power_mw,88.6245
ttc_root,setup_slack_ns,-0.076783
ttc_root,synth_cells,51907
ttc_root,timed_endpoints,58892
ttc_root,wire_length_um,1.26175e+06
