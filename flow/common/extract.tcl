# Parasitics of a routed database, extracted as the finishing stage extracts them, in a session of their
# own: extraction rewrites the routed wires in the database, so the database is not saved here.
source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(EXTRACT_SPEF)
}
report_corner_timing $::env(EXTRACT_REPORT)
