source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

# stage database and its parasitics
set stage $::env(BUDGET_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
open_stage $stage
switch $stage {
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
        foreach scene [sta::scenes] {
            read_spef -corner $scene $stage_dir/final_$scene.spef
        }
    }
    default {
        error "budgets: no parasitics for the $stage stage"
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# port budgets of the partition's own SDC: {direction budget pattern}
proc partition_budgets {sdc} {
    set budgets {}
    set in [open $sdc]
    while {[gets $in line] >= 0} {
        if {[regexp {^set_(input|output)_delay\s+\S+\s+-max\s+([0-9.]+)\s+\[get_ports\s+\{?([^\}\]]+)\}?\]} \
                $line -> direction budget patterns]} {
            foreach pattern $patterns {
                lappend budgets [list $direction $budget $pattern]
            }
        }
    }
    close $in
    if {![llength $budgets]} {
        error "budgets: no port budgets found in $sdc"
    }
    return $budgets
}

proc setup_uncertainty {sdc} {
    set in [open $sdc]
    set text [read $in]
    close $in
    if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $text -> uncertainty]} {
        error "budgets: no setup uncertainty in $sdc"
    }
    return $uncertainty
}


proc worst_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return {}
    }
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL" || abs([$path arrival]) > 1e-6} {
        return {}
    }
    return [ps [$path arrival]]
}

set block_name [lindex $::env(BLOCKS) 0]
set budgets [partition_budgets constraints/${block_name}_func.sdc]
set uncertainty [setup_uncertainty $::env(SDC_FILE)]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
source $::env(FLOW_DIR)/tsa_top/cts_hooks.tcl
set tree [expr {$::clock_tree_built ? [partition_clock_tree] : 0.0}]
sta::worst_slack_cmd max

# Top share of each port class, as the partition's budgets count it. An input's share is its arrival
# after the partition's register clock; an output's is the time from the pin to the top's capture,
# with the setup uncertainty left out as in the partition's check.
set out [open $stage_dir/${stage}_budgets.rpt w]
puts $out [format "stage %s, clock period %.1f ps, setup uncertainty %.1f ps, partition mean register latency %.1f ps" \
    $stage $period $uncertainty $tree]
if {$::clock_tree_built} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [dict keys $means] {
        set arrivals {}
        dict for {pin corners} $pins {
            lappend arrivals [ps [dict get $corners $corner]]
        }
        puts $out [format "top registers (%s): clock arrival %.1f to %.1f ps, mean %.1f ps" $corner \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [ps [dict get $means $corner]]]
    }
}
set over 0
set rows {}
foreach inst [instances_of $block_name] {
    set name [$inst getName]
    set reference $tree
    if {$::clock_tree_built} {
        set vertex [lindex [[get_pins $name/clk] vertices] 0]
        set pin_arrival [ps [dict get [::clock_arrival::at_vertex $vertex rise 1] [get_name $clock] slow]]
        set reference [expr {$reference + $pin_arrival}]
        puts $out [format "%s: clock pin %.1f ps, registers %.1f ps" $name $pin_arrival $reference]
    }
    foreach entry $budgets {
        lassign $entry direction budget pattern
        set worst {}
        foreach pin [get_pins -quiet $name/$pattern] {
            set arrival [worst_arrival $pin]
            if {$arrival eq ""} continue
            if {$direction eq "input"} {
                set share [expr {$arrival - $reference}]
            } else {
                set slack [get_property $pin slack_max]
                if {abs($slack) > 1e6} continue
                set share [expr {$reference + $period - $uncertainty - $arrival - $slack}]
            }
            if {![llength $worst] || $share > [lindex $worst 0]} {
                set worst [list $share [get_full_name $pin]]
            }
        }
        if {![llength $worst]} continue
        lassign $worst share pin
        set margin [expr {$budget - $share}]
        if {$margin < 0} {
            incr over
        }
        lappend rows [format "%-8s %-12s %-6s %7.1f %7.1f %7.1f  %s" $name $pattern $direction $budget $share $margin $pin]
    }
}
puts $out [format "%-8s %-12s %-6s %7s %7s %7s  %s" instance ports kind budget share margin "worst pin"]
puts $out [join $rows \n]
puts $out "port classes over budget: $over"
close $out
puts "budgets: $over port classes over budget, see $stage_dir/${stage}_budgets.rpt"
