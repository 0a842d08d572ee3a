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
