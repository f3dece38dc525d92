name,figure,value
l1d_bank,bench_cycles,2427
l1d_bank,bench_gang_latency_cycles,3
l1d_bank,bench_load_hit_latency_cycles,6
l1d_bank,bench_throughput_gbps,86.41
l1d_bank,bench_way_select_cycles,1
l1d_bank,cell_area_um2,3869.4
l1d_bank,core_area_um2,29110.4
l1d_bank,die_area_um2,29484
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.006711
l1d_bank,period_ns,1.111
l1d_bank,power_mw,74.1989
l1d_bank,setup_slack_ns,0.027998
l1d_bank,synth_cells,21591
l1d_bank,timed_endpoints,22478
l1d_bank,wire_length_um,516243
