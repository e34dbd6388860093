name,figure,value
itc_group,bench_cycles,24019
itc_group,bench_latency_cycles,134
itc_group,bench_mbist_cycles,2570
itc_group,bench_symbols_per_cycle,32
itc_group,bench_traffic_end_ns,152185
itc_group,bench_traffic_start_ns,24575
itc_group,bench_update_symbols,3073
itc_group,cell_area_um2,783505
itc_group,core_area_um2,2.06305e+06
itc_group,die_area_um2,2.08395e+06
itc_group,excepted_endpoints,0
itc_group,exceptions,5
itc_group,hold_slack_ns,0.051766
itc_group,period_ns,6.45
itc_group,power_mw,100.696
itc_group,setup_slack_ns,0.028095
itc_group,synth_cells,27876
itc_group,timed_endpoints,67390
itc_group,wire_length_um,2.57229e+06
