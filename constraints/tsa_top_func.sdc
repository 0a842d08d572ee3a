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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# bin input on the west edge
set_input_delay {*}$outside -max 410 [get_ports {bin_valid bin_sob bin_cfg bin_x* bin_y*}]
set_input_delay {*}$outside -min 0 [get_ports {bin_valid bin_sob bin_cfg bin_x* bin_y*}]

# band outputs on the east edge
set_output_delay {*}$outside -max 365 [get_ports band*]
set_output_delay {*}$outside -min 0 [get_ports band*]

# scan ports carry no functional data and get half the period
set_input_delay {*}$outside -max 455 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# reset, asynchronous at the block's pin
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the reset synchronizer, whose release must settle within one period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
