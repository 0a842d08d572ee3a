source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl

set ::clock_tree_built 1
open_stage eco

# filler of every threshold flavour, so that each row is filled
set fillers {}
foreach vt $::env(VT_LIST) {
    foreach cell {FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_[vt_tag $vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# database and DEF before extraction, which drops the router's patches
save_stage final
write_def $stage_dir/final.def
set physical {}
foreach vt $::env(VT_LIST) {
    foreach cell {FILLER FILLERxp5 TAPCELL} {
        lappend physical ${cell}_ASAP7_75t_[vt_tag $vt]
    }
}
write_verilog -remove_cells $physical $stage_dir/final.v

# one set of extraction rules, so every corner gets the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner $::env(SPEF_CORNERS) {
    file copy -force $stage_dir/final.spef $stage_dir/final_$corner.spef
}
file delete $stage_dir/final.spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $stage_dir/final_$scene.spef
}

# functional mode as sign-off reads it
read_sdc $::env(SDC_FILE)
report_corner_timing $stage_dir/final_timing.rpt
report_clock_tree $stage_dir/final_clock.rpt
report_port_registers $stage_dir/final_clock.rpt
report_path_classes $stage_dir/final_paths.rpt
report_cells $stage_dir/final_cells.rpt
