source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage final
foreach scene [sta::scenes] {
    read_spef -corner $scene $stage_dir/final_$scene.spef
}
report_corner_timing $stage_dir/eco_before_timing.rpt

# every instance with its master and place, to find what the repair touched
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
hold_input_buffers 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
hold_input_buffers 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Nets on new, resized or moved cells lose their wires and are routed again. A routed net that kept
# its wires next to a changed pin stopped the detailed router once (DRT-1231).
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set unwired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: [dict size $touched] nets touched, $unwired of them unwired"
global_route -end_incremental

detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations DRC violations"
if {$violations > 0} {
    save_stage eco_failed
    error "eco: $violations DRC violations left, see $stage_dir/eco_drc.rpt"
}
global_connect

# the routed database again, for the finishing stage
file copy -force $stage_dir/route.odb $stage_dir/route_before_eco.odb
save_stage route
