# With the partitions on the clock net, the tree builder built one tree for them and the clock gates and
# another for the ungated flops, and hold repair then ran out of buffers (RSZ-0060). The partitions stay
# off the net while the tree is built and get a branch of their own afterwards.
proc before_clock_tree {} {
    set ::partition_clocks [detach_macro_clocks $::env(BLOCKS)]
}

proc after_clock_tree {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set ::clock_tree_built 1
    read_constraints
    align_register_tree
    set tree_roots [$port_net getITerms]

    # Partition branch, an H from a root buffer at the clk pin: one buffer amid the partition array
    # drives a buffer west of each column of partitions, level with the middle of their clock pins.
    set columns {}
    foreach {iterm old_net} $::partition_clocks {
        dict lappend columns [[[$iterm getInst] getBBox] xMin] $iterm
    }
    set column_buffers {}
    set column_net [odb::dbNet_create $block partition_clock_middle]
    $column_net setSigType CLOCK
    set index 0
    dict for {x iterms} $columns {
        set net [odb::dbNet_create $block partition_clock_column$index]
        $net setSigType CLOCK
        set y 0
        foreach iterm $iterms {
            $iterm connect $net
            set y [expr {$y + [lindex [pin_center $iterm] 1]}]
        }
        set location [list [expr {$x - [dbu 2.5]}] [expr {$y / [llength $iterms]}]]
        lappend column_buffers [clock_buffer partition_clock_column_buffer$index $column_net $net $location]
        incr index
    }
    set middle_x 0
    set middle_y 0
    foreach input $column_buffers {
        lassign [[$input getInst] getLocation] x y
        set middle_x [expr {$middle_x + $x / [llength $column_buffers]}]
        set middle_y [expr {$middle_y + $y / [llength $column_buffers]}]
    }
    set root_net [odb::dbNet_create $block partition_clock]
    $root_net setSigType CLOCK
    clock_buffer partition_clock_middle_buffer $root_net $column_net [list $middle_x $middle_y]
    set pin [[$block findBTerm clk] getBBox]
    set partition_roots [list [clock_buffer partition_clock_root_buffer $port_net $root_net [list [$pin xMin] [$pin yMin]]]]

    # Delay buffers ahead of the top's tree or of the partition branch, until the top's registers are
    # clocked TOP_CLOCK_LEAD before the partitions' mean register. The lead goes to the partition inputs,
    # whose budgets are the tighter ones. Balanced on the views' latest register instead (run T13), the
    # partitions' registers came 50 ps early on average, and the routed branch to their clock pins was
    # another 45 ps faster than its estimate, so flat timing's port reference fell 77 ps before the
    # top's registers and the bin inputs missed hold.
    read_constraints
    set inside [partition_clock_tree]
    set chain {}
    set tail $port_net
    set pin [[$block findBTerm clk] getBBox]
    for {set round 0} {$round < 5} {incr round} {
        estimate_parasitics -placement
        set top [mean_clock_arrival [clock_name] slow]
        set partitions [expr {[partition_clock_arrival slow] + $inside}]
        set late [expr {$partitions - $::env(TOP_CLOCK_LEAD) - $top}]
        puts [format "clock: top registers %.1f ps, partition registers %.1f ps, %d delay buffers" \
            $top $partitions [llength $chain]]
        if {$round == 0} {
            set roots $tree_roots
            if {$late < 0} {
                set roots $partition_roots
            }
            set first $late
            set count 1
        } else {
            set stage [expr {abs($first - $late) / [llength $chain]}]
            set count [expr {int(round(abs($late) / $stage))}]
            if {$late * $first <= 0 || $count == 0} break
        }
        for {set index 0} {$index < $count} {incr index} {
            set net [odb::dbNet_create $block clock_delay[llength $chain]]
            $net setSigType CLOCK
            foreach iterm $roots {
                $iterm disconnect
                $iterm connect $net
            }
            lappend chain [clock_buffer clock_delay_buffer[llength $chain] $tail $net [list [$pin xMin] [$pin yMin]]]
            set tail $net
        }
    }
    if {[llength $chain] && $roots eq $tree_roots} {
        sram_branch [lmap input $chain {[[$input getInst] findITerm Y] getNet}] $stage
    }
}

# The SRAM inputs need 50 ps of hold, and the SRAMs' read and write paths have time to spare. The SRAMs
# get a branch of their own from the delay chain, tapped SRAM_CLOCK_LEAD ahead of the top's registers:
# a root buffer at the clk pin and one buffer for each SRAM column, level with the middle of its pins.
proc sram_branch {taps stage} {
    set block [ord::get_db_block]
    set columns {}
    foreach inst [$block getInsts] {
        if {[string match macro_clock_buffer* [$inst getName]]} {
            dict lappend columns [lindex [$inst getLocation] 0] [$inst findITerm A]
        }
    }
    set middle_net [odb::dbNet_create $block sram_clock]
    $middle_net setSigType CLOCK
    set index 0
    dict for {x inputs} $columns {
        set net [odb::dbNet_create $block sram_clock_column$index]
        $net setSigType CLOCK
        set y 0
        foreach input $inputs {
            $input disconnect
            $input connect $net
            set y [expr {$y + [lindex [[$input getInst] getLocation] 1]}]
        }
        clock_buffer sram_clock_column_buffer$index $middle_net $net [list $x [expr {$y / [llength $inputs]}]]
        incr index
    }
    set pin [[$block findBTerm clk] getBBox]
    set root [clock_buffer sram_clock_root_buffer [lindex $taps end] $middle_net [list [$pin xMin] [$pin yMin]]]

    # move the tap up the chain by the stages that the SRAMs are late
    estimate_parasitics -placement
    set top [mean_clock_arrival [clock_name] slow]
    set sram [sram_clock_arrival]
    set count [expr {min([llength $taps] - 1, max(0, int(round(($sram - $top + $::env(SRAM_CLOCK_LEAD)) / $stage))))}]
    set tap [lindex $taps end-$count]
    $root disconnect
    $root connect $tap
    estimate_parasitics -placement
    puts [format "clock: SRAMs on %s, %.1f ps against the top's registers at %.1f ps" \
        [$tap getName] [sram_clock_arrival] [mean_clock_arrival [clock_name] slow]]
}

# mean rising arrival at the SRAM clock buffers' outputs, 2 um from the SRAMs, slow corner, in ps
proc sram_clock_arrival {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match macro_clock_buffer* [$inst getName]]} {
            set total [expr {$total + [clock_at [$inst findITerm Y]]}]
            incr count
        }
    }
    return [expr {1e12 * $total / $count}]
}

# The tree builder balances the clock gates against the ungated registers with delay buffers ahead of
# the ungated registers' tree. Where that leaves the ungated registers late, buffers next to that tree's
# root come out until the two groups are within half a buffer of each other.
proc align_register_tree {} {
    set block [ord::get_db_block]
    set root_net [$block findNet clk_regs]
    if {$root_net eq "NULL"} return
    set ungated {}
    foreach net [tree_nets $root_net] {
        foreach sink [$net getITerms] {
            if {[is_register_clock $sink]} {
                dict set ungated [$sink getInst] 1
            }
        }
    }

    # delay buffers between the port and the root buffer of that tree, nearest the root first
    set chain {}
    set input [[driver_of $root_net] findITerm A]
    while {[llength [[$input getNet] getITerms]] == 2 && ![llength [[$input getNet] getBTerms]]} {
        set driver [driver_of [$input getNet]]
        if {![string match delaybuf* [$driver getName]]} break
        lappend chain $driver
        set input [$driver findITerm A]
    }
    if {![llength $chain]} return

    estimate_parasitics -placement
    lassign [::clock_arrival::measure [clock_name]] name pins means
    set sums {0.0 0.0}
    set counts {0 0}
    dict for {pin corners} $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set group [dict exists $ungated $inst]
        lset sums $group [expr {[lindex $sums $group] + [dict get $corners slow]}]
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    set late [expr {1e12 * ([lindex $sums 1] / [lindex $counts 1] - [lindex $sums 0] / [lindex $counts 0])}]
    set first [[lindex $chain end] findITerm A]
    set last [[driver_of $root_net] findITerm A]
    set span [expr {1e12 * ([clock_at $last] - [clock_at $first])}]
    set stage [expr {$span / [llength $chain]}]
    set count [expr {min([llength $chain], int(round($late / $stage)))}]
    puts [format "clock: ungated registers %.1f ps after the gated ones, %d of %d delay buffers of %.1f ps out" \
        $late $count [llength $chain] $stage]
    if {$count <= 0} return

    # the root buffer takes the input of the furthest buffer taken out
    set root_input [[driver_of $root_net] findITerm A]
    set upstream [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    $root_input disconnect
    $root_input connect $upstream
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# rising arrival at a pin, midway between early and late, slow corner, in seconds; the search is
# brought up to date first, or pins of cells added since the last one have no arrival
proc clock_at {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] [clock_name] slow]
}

proc clock_name {} {
    return [get_name [lindex [all_clocks] 0]]
}

# buffer of the tree's kind; returns its input
proc clock_buffer {name input output location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [base_cell $::env(CLOCK_BUFFER)]] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean arrival at the partitions' clock pins, midway between early and late, in ps
proc partition_clock_arrival {corner} {
    set total 0.0
    set count 0
    foreach inst [instances_of [lindex $::env(BLOCKS) 0]] {
        set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        set total [expr {$total + [dict get $arrivals [clock_name] $corner]}]
        incr count
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}

# mean register clock latency of the partition's slow view, in ps
proc partition_clock_tree {} {
    set view $::env(BLOCK_VIEW_DIR)/[lindex $::env(BLOCKS) 0]_slow.clock
    set in [open $view]
    set text [read $in]
    close $in
    if {![regexp {mean_register_clock_latency_ps\s+([0-9.]+)} $text -> delay]} {
        error "clock: $view gives no mean register clock latency"
    }
    return $delay
}
