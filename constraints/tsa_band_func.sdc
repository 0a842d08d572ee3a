# times in ps, capacitances in fF

create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift and test mode are both off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# slew limit of the cells, on every pin, ports and partition pins included
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west inputs, launched by registers of the top up to a partition width away. The feed goes straight into
# the partition's input registers. The configuration request is registered at the partition input, so
# inside it reaches only that register, the register write decode and the table queue. The write decode
# and the table queue's write strobe end at clock gates, whose clock arrives about 125 ps ahead of the
# registers', and repair leaves those paths alone: 3.3 ps at 420 ps (B19a) and -0.1 ps at 390 ps (B19b)
# at global route, so cfg_* gets 360 ps. The routed top takes more than these delays into the far
# partitions, whose crossings end in a landing buffer in the channel: up to 408.6 ps for feed_* (u_band3)
# and 414.2 ps for cfg_* (u_band1) in T26. The top's sign-off times these paths through the partition's
# views, and its worst setup at SS, +91.5 ps, is at u_band1/cfg_addr[6].
set_input_delay {*}$outside -max 350 [get_ports feed_*]
set_input_delay {*}$outside -min 0 [get_ports feed_*]
set_input_delay {*}$outside -max 360 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in* test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in* test_mode}]

# reset from the top's synchronizer, which sits in the splitter column up to two partition widths away.
# The top takes 250 to 290 ps of it. Inside it reaches only the register that feeds the partition's reset
# trees.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# reply input, used only on the partition next to the splitter, so it never crosses another partition
set_input_delay {*}$outside -max 200 [get_ports {reply_valid reply_data*}]
set_input_delay {*}$outside -min 0 [get_ports {reply_valid reply_data*}]

# west outputs, captured by the top's configuration unit. At the top rsp_valid selects the reply word
# for 32 bits, which takes about 350 ps after the crossing, while the partition drives the response
# straight from its registers.
set_output_delay {*}$outside -max 520 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -max 450 [get_ports reply_ready]
set_output_delay {*}$outside -min 0 [get_ports reply_ready]

# east outputs, to the block's output ports and the next partition's scan input
set_output_delay {*}$outside -max 600 [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {out_* scan_out*}]
