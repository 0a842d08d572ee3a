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
proc split_straddling_clock_nets {} {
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
            set copy [odb::dbInst_create $block [$buffer_inst getMaster] [$buffer_inst getName]_far$split]
            set copy_net [odb::dbNet_create $block [$net getName]_far$split]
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
