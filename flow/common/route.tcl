source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage global_route

detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $stage_dir/route_antennas.rpt
puts "route: $violations DRC violations, $::env(ROUTE_DRC_LIMIT) allowed"
if {$violations > $::env(ROUTE_DRC_LIMIT)} {
    save_stage route_failed
    error "route: $violations DRC violations left, see $stage_dir/route_drc.rpt"
}

save_stage route
