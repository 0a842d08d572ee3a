name,figure,value
tsa_band,bench_block_cycles,68
tsa_band,bench_latency_cycles,76
tsa_band,bench_loop_blocks,2
tsa_band,bench_sustained_from_ns,968.2
tsa_band,bench_sustained_to_ns,2770
tsa_band,cell_area_um2,6458.75
tsa_band,core_area_um2,17669
tsa_band,die_area_um2,18268.1
tsa_band,excepted_endpoints,0
tsa_band,exceptions,2
tsa_band,hold_slack_ns,0.003367
tsa_band,period_ns,0.909
tsa_band,power_mw,25.4541
tsa_band,setup_slack_ns,0.019379
tsa_band,synth_cells,38681
tsa_band,timed_endpoints,23506
tsa_band,wire_length_um,235725
tsa_top,bench_block_cycles,68
tsa_top,bench_latency_cycles,76
tsa_top,bench_loop_blocks,2
tsa_top,bench_sustained_from_ns,968.2
tsa_top,bench_sustained_to_ns,2770
tsa_top,cell_area_um2,2520.37
tsa_top,core_area_um2,91534.9
tsa_top,die_area_um2,92924.3
tsa_top,excepted_endpoints,8
tsa_top,exceptions,5
tsa_top,hold_slack_ns,0.003733
tsa_top,max_delays_ns,0.909
tsa_top,period_ns,0.909
tsa_top,power_mw,138.192
tsa_top,setup_slack_ns,0.059597
tsa_top,synth_cells,10905
tsa_top,timed_endpoints,13245
tsa_top,wire_length_um,365467
