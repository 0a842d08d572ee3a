source $::env(FLOW_DIR)/common/session.tcl

# one corner a session, so that each view gets its own clock-to-output
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get {slow SS typical TT fast FF} $corner] $::env(VT_LIST)] [macro_libs]] {
    read_liberty $lib
}
foreach block $::env(BLOCKS) {
    read_liberty $::env(BLOCK_VIEW_DIR)/${block}_$corner.lib
}

set source $::env(VIEWS_SOURCE)
if {$source ni {place cts global_route final}} {
    error "views: no recipe for views from the $source stage"
}
read_db $stage_dir/$source.odb
source $platform_dir/setRC.tcl

# Up to placement the clocks are ideal. From the tree on they are propagated, and the views carry the
# insertion delay in their clock tree path groups.
set ::clock_tree_built [expr {$source ne "place"}]
read_constraints
switch $source {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer $::env(CLOCK_LAYER)
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    final {
        read_spef $stage_dir/final_$corner.spef
    }
}

set name $::env(DESIGN_NAME)
set view $::env(VIEWS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view.tmp

# With ideal clocks write_timing_model still measures the unbuffered clock net (about 1 ns) into
# min_ and max_clock_tree_path, which the level above would take off every clock-to-output arc.
# Placed views keep the arcs and drop those two timing groups.
set source_lib [open $view.tmp]
set target_lib [open $view w]
set group {}
set depth 0
set kept 0
set dropped 0
while {[gets $source_lib line] >= 0} {
    if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        puts $target_lib $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group \n]]} {
            if {$::clock_tree_built} {
                incr kept
                puts $target_lib [join $group \n]
            } else {
                incr dropped
            }
        } else {
            puts $target_lib [join $group \n]
        }
        set group {}
    }
}
close $source_lib
close $target_lib
file delete $view.tmp
if {$::clock_tree_built && $kept != 2} {
    error "views: [file tail $view] has $kept clock tree path groups, expected 2"
}
if {!$::clock_tree_built && $dropped != 2} {
    error "views: [file tail $view] had $dropped clock tree path groups, expected 2"
}
puts "views: [file tail $view] from $source, $kept clock tree path groups kept, $dropped dropped"

# The level above balances its own registers against this level's mean register latency, which the
# ports' budgets count from. The Liberty clock tree paths give only the earliest and the latest sink
# (210 and 315 ps at SS in run B23, with the mean at about 265).
set mean [expr {$::clock_tree_built ? [mean_clock_arrival [get_name [lindex [all_clocks] 0]]] : 0.0}]
set latency_file [open $::env(VIEWS_DIR)/${name}_$corner.clock w]
puts $latency_file [format "mean_register_clock_latency_ps %.1f" $mean]
close $latency_file
puts [format "views: mean register clock latency %.1f ps at the %s corner" $mean $corner]

# The reserved M7 tracks are obstructions only to keep the router off them. The LEF has to show them
# free, so they go from this session's copy, and the shapes are written as drawn.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# the LEF comes last, so that it marks a complete set of views
if {$corner eq "fast"} {
    write_abstract_lef {*}$::env(ABSTRACT_LEF_OPTIONS) $::env(VIEWS_DIR)/$name.lef
}
