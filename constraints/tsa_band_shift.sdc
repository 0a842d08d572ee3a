# times in ps, capacitances in fF

create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# the tester holds scan enable and test mode high while it shifts
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set outside [at_mean_arrival scan_clk]

# every port gets half the shift period
set_input_delay {*}$outside -max 2500 [get_ports {rst_n feed_* cfg_* reply_valid reply_data* scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n feed_* cfg_* reply_valid reply_data* scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 2500 [get_ports {rsp_valid rsp_data* reply_ready out_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data* reply_ready out_* scan_out*}]
