name,figure,value
tsa_band,bench_block_cycles,68
tsa_band,bench_latency_cycles,76
tsa_band,bench_loop_blocks,2
tsa_band,bench_sustained_from_ns,968.2
tsa_band,bench_sustained_to_ns,2770
tsa_band,cell_area_um2,6583.76
tsa_band,core_area_um2,23359.8
tsa_band,die_area_um2,24049.8
tsa_band,excepted_endpoints,0
tsa_band,exceptions,2
tsa_band,hold_slack_ns,0.00389
tsa_band,period_ns,0.909
tsa_band,power_mw,26.1019
tsa_band,setup_slack_ns,0.003968
tsa_band,synth_cells,38690
tsa_band,timed_endpoints,23424
tsa_band,wire_length_um,254952
tsa_top,bench_block_cycles,68
tsa_top,bench_latency_cycles,76
tsa_top,bench_loop_blocks,2
tsa_top,bench_sustained_from_ns,968.2
tsa_top,bench_sustained_to_ns,2770
tsa_top,cell_area_um2,2637.58
tsa_top,core_area_um2,117141
tsa_top,die_area_um2,118712
tsa_top,excepted_endpoints,226
tsa_top,exceptions,6
tsa_top,hold_slack_ns,-0.002564
tsa_top,max_delays_ns,0.909
tsa_top,period_ns,0.909
tsa_top,power_mw,141.188
tsa_top,setup_slack_ns,-0.026403
tsa_top,synth_cells,10904
tsa_top,timed_endpoints,13253
tsa_top,wire_length_um,391225
