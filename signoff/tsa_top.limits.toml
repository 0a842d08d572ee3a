kind = "block"
kit = "asap7"
cells = 30000

[timing]
# maximum transition at every pin of the level, its ports and the pins of partition views included; each mode's SDC sets it
max_slew_ns = 0.32
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "band*"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.6

[[goal]]
figure = "bench_block_cycles"
max = 68

[[goal]]
figure = "bench_latency_cycles"
max = 88

[[goal]]
figure = "bench_loop_blocks"
max = 2

[[goal]]
figure = "die_area_um2"
max = 93000
