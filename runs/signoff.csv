name,figure,value
itc_group,bench_cycles,24050
itc_group,bench_latency_cycles,134
itc_group,bench_mbist_cycles,2570
itc_group,bench_symbols_per_cycle,32
itc_group,bench_traffic_end_ns,152384
itc_group,bench_traffic_start_ns,24775
itc_group,bench_update_symbols,3073
itc_group,cell_area_um2,734890
itc_group,core_area_um2,1.85909e+06
itc_group,die_area_um2,1.87888e+06
itc_group,excepted_endpoints,0
itc_group,exceptions,5
itc_group,hold_slack_ns,0.062627
itc_group,period_ns,6.45
itc_group,power_mw,87.136
itc_group,setup_slack_ns,0.044181
itc_group,synth_cells,26416
itc_group,timed_endpoints,60844
itc_group,wire_length_um,2.50445e+06
itc_top,bench_cycles,24050
itc_top,bench_latency_cycles,134
itc_top,bench_mbist_cycles,2570
itc_top,bench_symbols_per_cycle,32
itc_top,bench_traffic_end_ns,152384
itc_top,bench_traffic_start_ns,24775
itc_top,bench_update_symbols,3073
itc_top,cell_area_um2,380888
itc_top,core_area_um2,9.05084e+06
itc_top,die_area_um2,9.05084e+06
itc_top,die_aspect,2.18847
itc_top,excepted_endpoints,344
itc_top,exceptions,20
itc_top,hold_slack_ns,0.042742
itc_top,max_delays_ns,6.45
itc_top,period_ns,6.45
itc_top,power_mw,356.725
itc_top,setup_slack_ns,0.135266
itc_top,synth_cells,11019
itc_top,timed_endpoints,31946
itc_top,wire_length_um,2.1832e+06
