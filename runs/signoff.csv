name,figure,value
l1d_bank,bench_cycles,2220
l1d_bank,bench_gang_latency_cycles,2
l1d_bank,bench_load_hit_latency_cycles,5
l1d_bank,bench_throughput_gbps,86.41
l1d_bank,bench_way_select_cycles,1
l1d_bank,cell_area_um2,3690.62
l1d_bank,core_area_um2,29110.4
l1d_bank,die_area_um2,29484
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.008502
l1d_bank,period_ns,1.111
l1d_bank,power_mw,74.0031
l1d_bank,setup_slack_ns,0.017164
l1d_bank,synth_cells,20600
l1d_bank,timed_endpoints,21446
l1d_bank,wire_length_um,473035
