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
