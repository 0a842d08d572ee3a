kind = "block"
kit = "asap7"
cells = 54000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeram7_256x32 = 1.6

[[goal]]
figure = "die_area_um2"
max = 18300
