source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_stage global_place

hold_input_buffers 1

# Slew, capacitance and fanout. The fanout limit is the flow's own, so that wide selects get buffer
# trees; without it the detector's selects (370 to 420 loads) got chains of 20 buffers (-91 ps).
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# functional mode as sign-off reads it, with scan_en and test_mode held low again
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_timing_summary $stage_dir/place_timing.rpt
report_path_classes $stage_dir/place_paths.rpt
report_cells $stage_dir/place_cells.rpt
write_unit_boxes $stage_dir/place_boxes.txt

save_stage place
