# times in ps, capacitances in fF

create_clock -name core_clk -period 300 [get_ports clk]
set_input_delay -clock core_clk 40 [get_ports bin_valid]

# The 40 fF wire that input_reg drives inside u_band0, in the partition's parasitics, misses this
# period. band0_valid has no output delay, so it is an unconstrained endpoint.
