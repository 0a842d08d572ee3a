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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every synchronous port gets half the shift period. test_mode bypasses the reset synchronizer, so rst_n
# reaches the registers directly and is timed like the other ports, as in the partition's shift mode.
set_input_delay {*}$outside -max 2500 [get_ports {bin_* scan_in* scan_en test_mode rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {bin_* scan_in* scan_en test_mode rst_n}]
set_output_delay {*}$outside -max 2500 [get_ports {band* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {band* scan_out*}]

# In test mode the reset synchronizer's output is deselected (rst_n_sync and rst_n_band follow rst_n), and
# its four stages are not on a scan chain, so the state of its two asynchronously cleared stages reaches
# no register while the tester shifts. Their removal check against rst_n has no meaning in this mode.
# The assertion in tsa_reset_sync checks in every bench run that both outputs follow rst_n in test mode.
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_reset_sync.stage1_n* u_reset_sync.stage2_n*}]
