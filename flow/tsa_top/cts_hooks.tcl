# The tree builder puts clock gates on the tree that it builds for blocks with an insertion delay, and
# left the gated registers 50 ps from the others. The partitions stay off the tree while it is built
# and get a branch of their own afterwards.
proc before_clock_tree {} {
    set ::partition_clocks [detach_macro_clocks $::env(BLOCKS)]
}

proc after_clock_tree {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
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

    # The SRAM inputs need 50 ps of hold, and their read and write paths have time to spare. Each SRAM
    # is clocked from two tree levels above its neighbours, which saves most of the hold buffers.
    foreach inst [$block getInsts] {
        if {![string match macro_clock_buffer* [$inst getName]]} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        foreach level {1 2} {
            set driver [driver_of $net]
            set upper [[$driver findITerm A] getNet]
            if {![is_tree_cell $driver] || [llength [$upper getBTerms]]} break
            set net $upper
        }
        $input disconnect
        $input connect $net
    }

    # Delay ahead of the top's tree or the partition branch, so that the top's registers are clocked
    # with the partitions' registers, whose latency inside is the views' clock tree path.
    set ::clock_tree_built 1
    read_constraints
    set inside [partition_clock_tree]
    set chain {}
    set tail $port_net
    for {set round 0} {$round < 5} {incr round} {
        estimate_parasitics -placement
        set top [mean_clock_arrival core_clk slow]
        set partitions [expr {[partition_clock_arrival slow] + $inside}]
        set late [expr {$partitions - $top}]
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
            set pin [[$block findBTerm clk] getBBox]
            lappend chain [clock_buffer clock_delay_buffer[llength $chain] $tail $net [list [$pin xMin] [$pin yMin]]]
            set tail $net
        }
    }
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
        set total [expr {$total + [dict get $arrivals core_clk $corner]}]
        incr count
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}

# rising clock tree path of the partition's slow view, in ps
proc partition_clock_tree {} {
    set view $::env(BLOCK_VIEW_DIR)/[lindex $::env(BLOCKS) 0]_slow.lib
    set in [open $view]
    set text [read $in]
    close $in
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
            $text -> delay]} {
        puts "clock: $view has no clock tree path, so the partitions count as registers"
        return 0.0
    }
    return $delay
}
