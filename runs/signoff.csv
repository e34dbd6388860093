name,figure,value
itc_group,bench_cycles,24050
itc_group,bench_latency_cycles,134
itc_group,bench_mbist_cycles,2570
itc_group,bench_symbols_per_cycle,32
itc_group,bench_traffic_end_ns,152384
itc_group,bench_traffic_start_ns,24775
itc_group,bench_update_symbols,3073
itc_group,cell_area_um2,775309
itc_group,core_area_um2,1.85909e+06
itc_group,die_area_um2,1.87888e+06
itc_group,excepted_endpoints,0
itc_group,exceptions,5
itc_group,hold_slack_ns,0.075758
itc_group,period_ns,6.45
itc_group,power_mw,86.8972
itc_group,setup_slack_ns,0.240897
itc_group,synth_cells,27502
itc_group,timed_endpoints,61903
itc_group,wire_length_um,2.50563e+06
itc_group_170,bench_cycles,24114
itc_group_170,bench_latency_cycles,134
itc_group_170,bench_mbist_cycles,2570
itc_group_170,bench_symbols_per_cycle,32
itc_group_170,bench_traffic_end_ns,139306
itc_group_170,bench_traffic_start_ns,22975
itc_group_170,bench_update_symbols,3073
itc_group_170,cell_area_um2,775309
itc_group_170,core_area_um2,1.85909e+06
itc_group_170,die_area_um2,1.87888e+06
itc_group_170,excepted_endpoints,0
itc_group_170,exceptions,5
itc_group_170,hold_slack_ns,0.075758
itc_group_170,period_ns,5.88
itc_group_170,power_mw,95.1529
itc_group_170,setup_slack_ns,0.071246
itc_group_170,synth_cells,27502
itc_group_170,timed_endpoints,61903
itc_group_170,wire_length_um,2.50563e+06
itc_top,bench_cycles,24050
itc_top,bench_latency_cycles,134
itc_top,bench_mbist_cycles,2570
itc_top,bench_symbols_per_cycle,32
itc_top,bench_traffic_end_ns,152384
itc_top,bench_traffic_start_ns,24775
itc_top,bench_update_symbols,3073
itc_top,cell_area_um2,400424
itc_top,core_area_um2,9.05084e+06
itc_top,die_area_um2,9.05084e+06
itc_top,die_aspect,2.18847
itc_top,excepted_endpoints,340
itc_top,exceptions,20
itc_top,hold_slack_ns,0.040225
itc_top,max_delays_ns,6.45
itc_top,period_ns,6.45
itc_top,power_mw,355.968
itc_top,setup_slack_ns,0.473742
itc_top,synth_cells,11130
itc_top,timed_endpoints,31857
itc_top,wire_length_um,2.28218e+06
itc_top_170,bench_cycles,24114
itc_top_170,bench_latency_cycles,134
itc_top_170,bench_mbist_cycles,2570
itc_top_170,bench_symbols_per_cycle,32
itc_top_170,bench_traffic_end_ns,139306
itc_top_170,bench_traffic_start_ns,22975
itc_top_170,bench_update_symbols,3073
itc_top_170,cell_area_um2,400424
itc_top_170,core_area_um2,9.05084e+06
itc_top_170,die_area_um2,9.05084e+06
itc_top_170,die_aspect,2.18847
itc_top_170,excepted_endpoints,340
itc_top_170,exceptions,20
itc_top_170,hold_slack_ns,0.040225
itc_top_170,max_delays_ns,5.88
itc_top_170,period_ns,5.88
itc_top_170,power_mw,389.797
itc_top_170,setup_slack_ns,0.131744
itc_top_170,synth_cells,11130
itc_top_170,timed_endpoints,31857
itc_top_170,wire_length_um,2.28218e+06
itc_top_eco2,bench_cycles,24050
itc_top_eco2,bench_latency_cycles,134
itc_top_eco2,bench_mbist_cycles,2570
itc_top_eco2,bench_symbols_per_cycle,32
itc_top_eco2,bench_traffic_end_ns,152384
itc_top_eco2,bench_traffic_start_ns,24775
itc_top_eco2,bench_update_symbols,3073
itc_top_eco2,cell_area_um2,400150
itc_top_eco2,core_area_um2,9.05084e+06
itc_top_eco2,die_area_um2,9.05084e+06
itc_top_eco2,die_aspect,2.18847
itc_top_eco2,excepted_endpoints,344
itc_top_eco2,exceptions,20
itc_top_eco2,hold_slack_ns,0.050761
itc_top_eco2,max_delays_ns,6.45
itc_top_eco2,period_ns,6.45
itc_top_eco2,power_mw,356.475
itc_top_eco2,setup_slack_ns,0.388098
itc_top_eco2,synth_cells,11059
itc_top_eco2,timed_endpoints,31819
itc_top_eco2,wire_length_um,2.43513e+06
itc_top_eco2_170,bench_cycles,24114
itc_top_eco2_170,bench_latency_cycles,134
itc_top_eco2_170,bench_mbist_cycles,2570
itc_top_eco2_170,bench_symbols_per_cycle,32
itc_top_eco2_170,bench_traffic_end_ns,139306
itc_top_eco2_170,bench_traffic_start_ns,22975
itc_top_eco2_170,bench_update_symbols,3073
itc_top_eco2_170,cell_area_um2,400150
itc_top_eco2_170,core_area_um2,9.05084e+06
itc_top_eco2_170,die_area_um2,9.05084e+06
itc_top_eco2_170,die_aspect,2.18847
itc_top_eco2_170,excepted_endpoints,344
itc_top_eco2_170,exceptions,20
itc_top_eco2_170,hold_slack_ns,0.050761
itc_top_eco2_170,max_delays_ns,5.88
itc_top_eco2_170,period_ns,5.88
itc_top_eco2_170,power_mw,390.352
itc_top_eco2_170,setup_slack_ns,0.184819
itc_top_eco2_170,synth_cells,11059
itc_top_eco2_170,timed_endpoints,31819
itc_top_eco2_170,wire_length_um,2.43513e+06
