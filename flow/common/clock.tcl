proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [get_property $pin is_clock]} {
            return $iterm
        }
    }
    return NULL
}

# clock pins of the given macros, taken off their nets: {iterm net ...}
proc detach_macro_clocks {masters} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set iterm [clock_pin $inst]
        if {$iterm eq "NULL"} {
            error "clock: [$inst getName] has no connected clock pin"
        }
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
    }
    return $detached
}

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
                  [[$iterm getMTerm] getName] eq "CLK"}]
}

# nets of the buffered tree below a root net, without the gated branches
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "clock: [$net getName] has no driver"
}

# Each macro clock pin gets a buffer of its own next to it, driven from the net above the nearest leaf
# of the register tree that its old net became, so that it is clocked like the registers around it.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set attached {}
    set count 0
    foreach {iterm root} $detached {
        set leaves {}
        foreach net [tree_nets $root] {
            foreach sink [$net getITerms] {
                if {[is_register_clock $sink]} {
                    lappend leaves $net
                    break
                }
            }
        }
        set inst [$iterm getInst]
        if {![llength $leaves]} {
            error "clock: the tree of [$root getName] has no register leaf for [$inst getName]"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best NULL
        foreach net $leaves {
            lassign [driver_location $net] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }

        set driver [driver_of $best]
        set parent [[$driver findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$driver getMaster] macro_clock_buffer$count]
        set net [odb::dbNet_create $block macro_clock$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set offset [dbu 2.0]
        set buffer_x [expr {[pin_side $inst] eq "west" ? $x - $offset - [[$driver getMaster] getWidth] : $x + $offset}]
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        lappend attached [format "%s on macro_clock_buffer%d, driven by %s beside leaf %s %.1f um away" \
            [$inst getName] $count [$parent getName] [$best getName] [microns $best_distance]]
        incr count
    }
    return $attached
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    error "clock: [$net getName] has no driving cell"
}

# Tree nets whose pins lie on both sides of a macro, level with it, are routed around it on M4 and M5
# (160 um for a 22 um leaf, 227 ps of slew). The pins beyond the macro, seen from the driver, move to a
# copy of the driving buffer placed among them and fed from the same net.
proc split_straddling_clock_nets {{leaves_only 0}} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
        if {$leaves_only && ![is_clock_leaf $net]} continue
        lassign [iterm_center $driver] driver_x
        foreach macro $macros {
            set far {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lassign [iterm_center $iterm] x y
                if {$y <= [$macro yMin] || $y >= [$macro yMax]} continue
                if {$driver_x < [$macro xMin] && $x > [$macro xMax] || $driver_x > [$macro xMax] && $x < [$macro xMin]} {
                    lappend far $iterm
                }
            }
            if {![llength $far]} continue
            set buffer_inst [$driver getInst]
            # a later call must not reuse the names of an earlier one
            set suffix 0
            while {[$block findInst [$buffer_inst getName]_far$suffix] ne "NULL"
                    || [$block findNet [$net getName]_far$suffix] ne "NULL"} {
                incr suffix
            }
            set copy [odb::dbInst_create $block [$buffer_inst getMaster] [$buffer_inst getName]_far$suffix]
            set copy_net [odb::dbNet_create $block [$net getName]_far$suffix]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$buffer_inst findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            set sum_x 0
            set sum_y 0
            foreach iterm $far {
                lassign [iterm_center $iterm] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
            $copy setPlacementStatus PLACED
            puts "clock: [llength $far] pins of [$net getName] beyond a macro moved to [$copy getName]"
            incr split
            break
        }
    }
    return $split
}

# a leaf of the built tree: driven by a tree buffer or inverter, with no tree cell among its loads that
# drives a net (the tree builder's dummy loads drive none)
proc is_clock_leaf {net} {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        return 0
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_tree_cell [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

# Clock pins farther than reach_um (Manhattan) from the buffer that drives them move to a copy of that
# buffer placed at their centre and fed from the same net; a copy's own far pins move again. Only the end
# pins of the tree move (registers, clock gates, SRAM buffers), never a tree buffer, since a moved buffer
# clocks its whole subtree late (B21). When every end pin of a net is far, the half farther from the
# driver along the longer side of their box moves, so that each step leaves a net fewer pins.
# The tree builder stops cutting a small gated net at 15 pins a region, and repair and legalization move
# registers after the tree is built: B20 had four table registers 62 um from their leaf buffer (79.4 ps of
# clock slew at TT, at most 60), B22 one at 61.8 um (86.0 ps at global route) and a clock gate at 58.7 um
# (60.6 ps), where pins within 49 um stayed under 33 ps.
proc split_far_clock_sinks {reach_um} {
    set block [ord::get_db_block]
    set reach [dbu $reach_um]
    set queue {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [driver_iterm $net]
        if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
            lappend queue $net
        }
    }
    set split 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [driver_iterm $net]
        lassign [iterm_center $driver] driver_x driver_y
        set sinks {}
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [is_tree_cell [$iterm getInst]]} continue
            lassign [iterm_center $iterm] x y
            set sink [list $iterm $x $y]
            lappend sinks $sink
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far $sink
            }
        }
        if {![llength $far]} continue
        if {[llength $far] == [llength $sinks] && [llength $far] > 1} {
            set xs [lmap sink $far {lindex $sink 1}]
            set ys [lmap sink $far {lindex $sink 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $far]
            set half [expr {[llength $sorted] / 2}]
            set low [lrange $sorted 0 [expr {$half - 1}]]
            set high [lrange $sorted $half end]
            set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
            set low_mid [lindex $low [expr {[llength $low] / 2}] $axis]
            set high_mid [lindex $high [expr {[llength $high] / 2}] $axis]
            set far [expr {abs($high_mid - $driver_at) > abs($low_mid - $driver_at) ? $high : $low}]
        }
        set buffer_inst [$driver getInst]
        set suffix 0
        while {[$block findInst [$buffer_inst getName]_part$suffix] ne "NULL"
                || [$block findNet [$net getName]_part$suffix] ne "NULL"} {
            incr suffix
        }
        set copy [odb::dbInst_create $block [$buffer_inst getMaster] [$buffer_inst getName]_part$suffix]
        set copy_net [odb::dbNet_create $block [$net getName]_part$suffix]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer_inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            lassign $sink iterm x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        puts "clock: [llength $far] of [llength $sinks] end pins of [$net getName] beyond [format %.1f $reach_um] um moved to [$copy getName]"
        lappend queue $net $copy_net
        incr split
    }
    return $split
}

# The tree root above a clock net: the first net upward whose driver is not a tree buffer or inverter
# (a clock gate's output, or the clock port's net).
proc clock_tree_root {net} {
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Register clock pins that the tree builder left on a branch net, one that also feeds tree buffers, move
# to the nearest leaf of the same tree, so that they sit at the depth of the registers around them. In B31
# the builder hung one rotator register on a branch of the rotator's gated clock, 30 um along that net's
# wire from its buffer: 84.8 ps of clock slew at TT (at most 60), where the register's neighbours on the
# leaf 4 um away had 20.
proc hang_branch_registers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]] || [is_clock_leaf $net]} continue
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [is_register_clock $iterm]} {
                lappend registers $iterm
            }
        }
        if {![llength $registers]} continue
        set leaves {}
        foreach candidate [tree_nets [clock_tree_root $net]] {
            if {![is_clock_leaf $candidate]} continue
            foreach sink [$candidate getITerms] {
                if {[is_register_clock $sink]} {
                    lappend leaves $candidate
                    break
                }
            }
        }
        if {![llength $leaves]} {
            error "clock: the tree of [$net getName] has no register leaf"
        }
        foreach iterm $registers {
            lassign [iterm_center $iterm] x y
            set best NULL
            foreach leaf $leaves {
                lassign [iterm_center [driver_iterm $leaf]] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect $best
            puts [format "clock: %s moved from branch net %s to leaf %s, %.1f um from its buffer" \
                [[$iterm getInst] getName] [$net getName] [$best getName] [microns $best_distance]]
            incr moved
        }
    }
    return $moved
}

# Tree buffers farther than reach_um (Manhattan) from their driver move to the nearest driver of the same
# level within reach_um, a buffer of the same master fed from the same net (the builder's other branch, or
# a copy that a split left), so that they keep their depth on a shorter wire. In B31 the builder fed leaf 13 of the register clock, which
# clocks the east output registers, over a 53 um wire from its branch buffer, on a net of twelve loads
# spread over 105 um: those registers came 46.2 ps after the port registers' mean at SS (at most 45.45),
# while a copy of that branch buffer, fed from the same net, stood 20 um from the leaf.
proc feed_far_buffers_from_siblings {reach_um} {
    set block [ord::get_db_block]
    set reach [dbu $reach_um]
    set moves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
        set driver_inst [$driver getInst]
        set parent [[$driver_inst findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set siblings {}
        foreach iterm [$parent getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && $inst ne $driver_inst
                    && [[$inst getMaster] getName] eq [[$driver_inst getMaster] getName]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend siblings $output
                }
            }
        }
        if {![llength $siblings]} continue
        lassign [iterm_center $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![is_tree_cell [$iterm getInst]]} continue
            # the tree builder's dummy loads drive nothing and stay
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lassign [iterm_center $iterm] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach} continue
            set best NULL
            foreach sibling $siblings {
                lassign [iterm_center $sibling] sibling_x sibling_y
                set sibling_distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
                if {$sibling_distance <= $reach && $sibling_distance < $distance
                        && ($best eq "NULL" || $sibling_distance < $best_distance)} {
                    set best $sibling
                    set best_distance $sibling_distance
                }
            }
            if {$best ne "NULL"} {
                lappend moves [list $iterm $net [$best getNet] $distance $best_distance]
            }
        }
    }
    # moved after the search, so that each move is judged on the tree as the builder left it
    foreach move $moves {
        lassign $move iterm from to distance best_distance
        $iterm disconnect
        $iterm connect $to
        puts [format "clock: %s moved from %s, %.1f um from its driver, to %s, %.1f um" \
            [[$iterm getInst] getName] [$from getName] [microns $distance] [$to getName] [microns $best_distance]]
    }
    return [llength $moves]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock arrival at the registers on port paths against the mean over all registers, late arrivals at the
# slow corner and early ones at the fast corner
proc report_port_registers {file} {
    set registers {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend registers [get_cells -quiet -of_objects [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 100] {
        lappend registers [get_cells -quiet -of_objects [get_property $path startpoint]]
    }
    set pins [dict create]
    foreach cell $registers {
        if {[llength $cell] && ![string match ICG* [get_property $cell ref_name]]} {
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $pin]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    set all {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend all $pin
        }
    }
    set out [open $file a]
    foreach {scene property} {slow arrival_max_rise fast arrival_min_rise} {
        set total 0.0
        foreach pin $all {
            set total [expr {$total + [get_property $pin $property]}]
        }
        set mean [expr {$total / [llength $all]}]
        set offsets {}
        dict for {name pin} $pins {
            lappend offsets [expr {[get_property $pin $property] - $mean}]
        }
        set offsets [lsort -real $offsets]
        puts $out [format "%s: mean register clock latency %.1f ps; %d port registers from %+.1f to %+.1f ps of it" \
            $scene $mean [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
    }
    close $out
}
