name,figure,value
itc_group,bench_cycles,24050
itc_group,bench_latency_cycles,134
itc_group,bench_mbist_cycles,2570
itc_group,bench_symbols_per_cycle,32
itc_group,bench_traffic_end_ns,152384
itc_group,bench_traffic_start_ns,24775
itc_group,bench_update_symbols,3073
itc_group,cell_area_um2,808332
itc_group,core_area_um2,1.85909e+06
itc_group,die_area_um2,1.87888e+06
itc_group,excepted_endpoints,0
itc_group,exceptions,5
itc_group,hold_slack_ns,0.058645
itc_group,period_ns,6.45
itc_group,power_mw,98.5266
itc_group,setup_slack_ns,0.103579
itc_group,synth_cells,27759
itc_group,timed_endpoints,67390
itc_group,wire_length_um,2.40279e+06
itc_top,bench_cycles,24050
itc_top,bench_latency_cycles,134
itc_top,bench_mbist_cycles,2570
itc_top,bench_symbols_per_cycle,32
itc_top,bench_traffic_end_ns,152384
itc_top,bench_traffic_start_ns,24775
itc_top,bench_update_symbols,3073
itc_top,cell_area_um2,381008
itc_top,core_area_um2,9.05084e+06
itc_top,die_area_um2,9.05084e+06
itc_top,die_aspect,2.18847
itc_top,excepted_endpoints,344
itc_top,exceptions,20
itc_top,hold_slack_ns,0.03705
itc_top,max_delays_ns,6.45
itc_top,period_ns,6.45
itc_top,power_mw,402.387
itc_top,setup_slack_ns,0.084761
itc_top,synth_cells,11010
itc_top,timed_endpoints,32084
itc_top,wire_length_um,2.27647e+06
itc_top_eco1,bench_cycles,24050
itc_top_eco1,bench_latency_cycles,134
itc_top_eco1,bench_mbist_cycles,2570
itc_top_eco1,bench_symbols_per_cycle,32
itc_top_eco1,bench_traffic_end_ns,152384
itc_top_eco1,bench_traffic_start_ns,24775
itc_top_eco1,bench_update_symbols,3073
itc_top_eco1,cell_area_um2,381312
itc_top_eco1,core_area_um2,9.05084e+06
itc_top_eco1,die_area_um2,9.05084e+06
itc_top_eco1,die_aspect,2.18847
itc_top_eco1,excepted_endpoints,344
itc_top_eco1,exceptions,20
itc_top_eco1,hold_slack_ns,0.03705
itc_top_eco1,max_delays_ns,6.45
itc_top_eco1,period_ns,6.45
itc_top_eco1,power_mw,402.39
itc_top_eco1,setup_slack_ns,0.084722
itc_top_eco1,synth_cells,10998
itc_top_eco1,timed_endpoints,31958
itc_top_eco1,wire_length_um,2.27673e+06
