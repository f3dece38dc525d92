name,figure,value
dingo_l1d,bench_cycles,2427
dingo_l1d,bench_gang_latency_cycles,3
dingo_l1d,bench_load_hit_latency_cycles,6
dingo_l1d,bench_throughput_gbps,86.41
dingo_l1d,bench_way_select_cycles,1
dingo_l1d,cell_area_um2,10345.7
dingo_l1d,core_area_um2,366860
dingo_l1d,die_area_um2,369800
dingo_l1d,excepted_endpoints,8428
dingo_l1d,exceptions,14
dingo_l1d,hold_slack_ns,0.008715
dingo_l1d,max_delays_ns,16.111
dingo_l1d,period_ns,1.111
dingo_l1d,power_mw,607.323
dingo_l1d,setup_slack_ns,0.015295
dingo_l1d,synth_cells,39541
dingo_l1d,timed_endpoints,59234
dingo_l1d,wire_length_um,2.80429e+06
dingo_l1d_bank_eco,bench_cycles,2451
dingo_l1d_bank_eco,bench_gang_latency_cycles,3
dingo_l1d_bank_eco,bench_load_hit_latency_cycles,6
dingo_l1d_bank_eco,bench_throughput_gbps,86.41
dingo_l1d_bank_eco,cell_area_um2,10828
dingo_l1d_bank_eco,core_area_um2,366860
dingo_l1d_bank_eco,die_area_um2,369800
dingo_l1d_bank_eco,excepted_endpoints,8428
dingo_l1d_bank_eco,exceptions,14
dingo_l1d_bank_eco,hold_slack_ns,0.008782
dingo_l1d_bank_eco,max_delays_ns,16.111
dingo_l1d_bank_eco,period_ns,1.111
dingo_l1d_bank_eco,power_mw,608.394
dingo_l1d_bank_eco,setup_slack_ns,0.005971
dingo_l1d_bank_eco,synth_cells,39812
dingo_l1d_bank_eco,timed_endpoints,59234
dingo_l1d_bank_eco,wire_length_um,2.78906e+06
dingo_l1d_eco,bench_cycles,2427
dingo_l1d_eco,bench_gang_latency_cycles,3
dingo_l1d_eco,bench_load_hit_latency_cycles,6
dingo_l1d_eco,bench_throughput_gbps,86.41
dingo_l1d_eco,bench_way_select_cycles,1
dingo_l1d_eco,cell_area_um2,10826.2
dingo_l1d_eco,core_area_um2,366860
dingo_l1d_eco,die_area_um2,369800
dingo_l1d_eco,excepted_endpoints,8428
dingo_l1d_eco,exceptions,14
dingo_l1d_eco,hold_slack_ns,0.008727
dingo_l1d_eco,max_delays_ns,16.111
dingo_l1d_eco,period_ns,1.111
dingo_l1d_eco,power_mw,607.986
dingo_l1d_eco,setup_slack_ns,0.00598
dingo_l1d_eco,synth_cells,39541
dingo_l1d_eco,timed_endpoints,59234
dingo_l1d_eco,wire_length_um,2.78893e+06
l1d_bank,bench_cycles,2427
l1d_bank,bench_gang_latency_cycles,3
l1d_bank,bench_load_hit_latency_cycles,6
l1d_bank,bench_throughput_gbps,86.41
l1d_bank,bench_way_select_cycles,1
l1d_bank,cell_area_um2,3861.02
l1d_bank,core_area_um2,29110.4
l1d_bank,die_area_um2,29484
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.00902
l1d_bank,period_ns,1.111
l1d_bank,power_mw,74.2102
l1d_bank,setup_slack_ns,0.039758
l1d_bank,synth_cells,21615
l1d_bank,timed_endpoints,22478
l1d_bank,wire_length_um,528006
l1d_bank_eco,bench_cycles,2451
l1d_bank_eco,bench_gang_latency_cycles,3
l1d_bank_eco,bench_load_hit_latency_cycles,6
l1d_bank_eco,bench_throughput_gbps,86.41
l1d_bank_eco,cell_area_um2,4031.02
l1d_bank_eco,core_area_um2,29110.4
l1d_bank_eco,die_area_um2,29484
l1d_bank_eco,excepted_endpoints,0
l1d_bank_eco,exceptions,2
l1d_bank_eco,hold_slack_ns,0.008732
l1d_bank_eco,period_ns,1.111
l1d_bank_eco,power_mw,74.27
l1d_bank_eco,setup_slack_ns,0.033937
l1d_bank_eco,synth_cells,22813
l1d_bank_eco,timed_endpoints,23750
l1d_bank_eco,wire_length_um,498641
