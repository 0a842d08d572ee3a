# Scripted ECO on the routed database, ahead of fill: repair of setup and hold under their margins and of
# slews over the cells' limit against the extracted wires, and a buffer at each output port that leaves
# from logic. The parasitics come from extract.tcl, run on route.odb in a session of its own. A database
# with nothing to mend passes unchanged. Otherwise every signal net is routed anew from its global
# route. Its output, eco.odb, is what the finishing stage fills and streams.
source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage route
foreach scene [sta::scenes] {
    read_spef -corner $scene $stage_dir/eco_before.spef
}
set block [ord::get_db_block]

# A database with nothing to route again passes on as the routed file itself. Written from this session
# after repair, it lost wires that repair had taken apart and put back: on a copy of T27 the attempts of
# repair_timing that it undid left net16545 and crossing272 open, with nothing judged changed.
proc pass_routed_database {} {
    global stage_dir
    file copy -force $stage_dir/route.odb $stage_dir/eco.odb.tmp
    # the copy keeps the routed file's date, which make would read as out of date
    file mtime $stage_dir/eco.odb.tmp [clock seconds]
    file rename -force $stage_dir/eco.odb.tmp $stage_dir/eco.odb
}

# output ports driven by logic rather than by a buffer
proc unbuffered_outputs {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![$master isBlock]} {
                lappend found [list $bterm $iterm]
            }
        }
    }
    return $found
}

# The top holds its own wires to a 150 ps slew in the flow. Here only the cell limits count, since sign-off
# judges those: at 150 ps the ECO of run T6 put 138 buffers into the splitter's channel, and their routes
# left 110 spacing misses that 60 iterations did not clear.
if {$::env(ECO_MAX_TRANSITION) ne ""} {
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}

# Slack under the repair margins counts as a miss. Flat timing read a partition's hold 1.2 to 1.6 ps worse
# than the partition alone (run T14), and B24 left the router with +1.2 ps, which the flat run missed.
set misses {}
foreach scene [sta::scenes] {
    set handle [sta::find_scene $scene]
    foreach side {max min} margin [list $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
        if {$slack < $margin} {
            lappend misses [format "%s %s %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}
set slews [sta::max_slew_violation_count]
set ports [unbuffered_outputs $block]
puts "eco: [llength $misses] slacks under margin ([join $misses {, }]), $slews slews over the limit,\
    [llength $ports] output ports without a buffer"
if {[llength $misses] == 0 && $slews == 0 && [llength $ports] == 0} {
    puts "eco: nothing to mend, the routed database passes unchanged"
    pass_routed_database
    exit
}
if {!$::env(ECO_REPAIR)} {
    puts "eco: repair is off for this level, the routed database passes unchanged with these misses"
    pass_routed_database
    exit
}

# every instance with its master, place and the net on each pin, to find what the ECO touched
proc instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

global_route -start_incremental
# no margin here: each new cell costs a detailed route, and a slew under its limit needs none
repair_design
hold_input_buffers 1
# No pin swaps: on T27 a swap of u_reset_sync._10_'s inputs counted as no change, the routed database
# passed with its wires on the old pins, and sign-off found both nets open.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -skip_pin_swap
hold_input_buffers 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# each such output port gets a buffer of its own, next to its driver
foreach pair $ports {
    lassign $pair bterm driver
    set name [string map {[ _ ] _} [$bterm getName]]
    set location [[$driver getInst] getLocation]
    insert_buffer -buffer_cell [base_cell BUFx2] -net [get_nets [[$bterm getNet] getName]] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name eco_port_buffer_$name -net_name eco_port_net_$name
}
# cells that kept their master stay where they are, so that only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells that are new, resized, moved or connected anew
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
        incr touched
    }
}
puts "eco: $touched instances new, resized, moved or connected anew"

# misses that repair cannot reach, such as slews on the top's held crossings, leave nothing to route
if {$touched == 0} {
    puts "eco: repair changed nothing, the routed database passes unchanged"
    pass_routed_database
    exit
}

global_route -end_incremental

# Every wire goes and the nets are routed anew from their guides. With the wires of untouched nets kept,
# the router stopped on DRT-1231 at scan pins it had not been asked to route (runs T7, T8 and B16), or
# held the same misses pass after pass: 71 to 75 at T11, 638 and 552 at B18, and 589 and 585 at B25 for
# two hold buffers.
set nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
    }
}
puts "eco: $nets nets routed anew from their guides"
detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $stage_dir/eco_antennas.rpt
puts "eco: $violations DRC violations, $::env(ROUTE_DRC_LIMIT) allowed"
if {$violations > $::env(ROUTE_DRC_LIMIT)} {
    save_stage eco_failed
    error "eco: $violations DRC violations left, see $stage_dir/eco_drc.rpt"
}
save_stage eco
