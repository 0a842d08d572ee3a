source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl

# level hooks around the tree builder, empty unless the level has its own
proc before_clock_tree {} {}
proc after_clock_tree {} {}
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/cts_hooks.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/cts_hooks.tcl
}

open_stage place

# the platform's clock wire estimate is 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# The tree builder would give the SRAMs a tree of their own, clocked up to 150 ps away from the registers.
# Their clock pins stay off the net while it runs and join the register tree afterwards.
set detached [detach_macro_clocks $::env(MACROS)]
before_clock_tree
repair_clock_inverters
clock_tree_synthesis -buf_list [base_cell $::env(CLOCK_BUFFER)] -root_buf [base_cell $::env(CLOCK_BUFFER)] \
    -sink_clustering_enable -repair_clock_nets
foreach line [attach_macro_clocks $detached] {
    puts "clock: $line"
}
split_straddling_clock_nets
if {$::env(CLOCK_SINK_REACH) ne ""} {
    split_far_clock_sinks $::env(CLOCK_SINK_REACH)
    feed_far_buffers_from_siblings $::env(CLOCK_SINK_REACH)
    hang_branch_registers
}
report_cts

# The SDC drives clk with a BUFx2 like every input, and the root buffer stands amid the sinks, 80 um
# from the pin (72 ps and 143 ps of slew on the port). At the pin, the root buffer drives that wire.
set clock_port [[ord::get_db_block] findBTerm clk]
set pin [$clock_port getBBox]
foreach iterm [[$clock_port getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation [$pin xMin] [$pin yMin]
    puts "clock: [$root getName] moved to the clk pin"
}
after_clock_tree

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement

# setup first, then hold at both corners with a margin for flat timing
estimate_parasitics -placement
hold_input_buffers 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
hold_input_buffers 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
# Repair and legalization move registers after the tree is built: in B19 ten table registers had moved
# beyond a table SRAM from their leaf buffer (68 ps of clock slew at TT, at most 60). Only end pins move
# now, since a moved pin of a net high in the tree clocks a whole subtree late (B21), and hold is repaired
# again.
if {$::env(CLOCK_SINK_REACH) ne ""
        && [split_straddling_clock_nets 1] + [split_far_clock_sinks $::env(CLOCK_SINK_REACH)] > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
}
global_connect
check_placement -verbose

# functional mode as sign-off reads it
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_timing $stage_dir/cts_timing.rpt
report_clock_tree $stage_dir/cts_clock.rpt
report_port_registers $stage_dir/cts_clock.rpt
report_path_classes $stage_dir/cts_paths.rpt
report_cells $stage_dir/cts_cells.rpt

save_stage cts
