source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl

set ::clock_tree_built 1
open_stage cts

# Layer adjustments of this stage. A flat 0.25 left 38 % of the demand on M2, where the cell pins are
# reached, and 5 % on M5, and detailed routing then stalled on M2 and M3. Heavier on M2 and M3 and light
# on M4 and M5, the partition's middle band and the SRAM pin fronts routed without overflow; at 0.2 on
# M4 they kept 67 overflowing tracks.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router's congestion report is written before its last iterations and incremental routes print no
# summary, so overflow is read from the usage map: gcells above 100 %.
proc overflowing_gcells {name} {
    global stage_dir
    set map $stage_dir/global_route_$name.csv
    gui::dump_heatmap Routing $map
    set count [gcells_above $map 100.0]
    puts "global route: $count gcells over capacity after the $name routing"
    return $count
}

pin_access
global_route -congestion_report_file $stage_dir/global_route_congestion.rpt -allow_congestion -verbose
save_image -resolution 0.15 -display_option {{Heat Maps/Routing Congestion} true} $stage_dir/global_route.png
if {[overflowing_gcells first] > 0} {
    save_stage global_route_failed
    error "global route: overflow after the first routing, see $stage_dir/global_route.png"
}

# slew, capacitance and timing on global routes
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
hold_input_buffers 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
hold_input_buffers 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair and legalization here move registers away from their clock buffers once more (B22: one table
# register 61.8 um from its buffer, 86.0 ps of clock slew at TT): far end pins get a copy of their buffer,
# routed before hold is repaired against it.
if {$::env(CLOCK_SINK_REACH) ne "" && [split_far_clock_sinks $::env(CLOCK_SINK_REACH)] > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# incremental routes leave what they cannot fit; a full routing with its own iterations takes it up
if {[overflowing_gcells repaired] > 0} {
    global_route -allow_congestion -verbose
    if {[overflowing_gcells final] > 0} {
        save_stage global_route_failed
        error "global route: overflow after repair"
    }
}
global_connect
check_placement -verbose

# functional mode as sign-off reads it
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_corner_timing $stage_dir/global_route_timing.rpt
report_clock_tree $stage_dir/global_route_clock.rpt
report_port_registers $stage_dir/global_route_clock.rpt
report_path_classes $stage_dir/global_route_paths.rpt
report_cells $stage_dir/global_route_cells.rpt
check_antennas -report_file $stage_dir/global_route_antennas.rpt

save_stage global_route
