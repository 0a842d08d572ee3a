# Global placement holds the top's logic to the channel between the SRAM columns. Left free, the cells
# that fan out to all four partitions were drawn into them, and the placer diverged (GPL-0305).
proc before_global_placement {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set west [$core xMin]
    set east [$core xMax]
    foreach sram [instances_of fakeram7_128x64] {
        set box [$sram getBBox]
        if {[$box xMin] < [dbu [expr {$::env(SPLITTER_WIDTH) / 2}]]} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    set region [odb::dbRegion_create $block splitter]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
    set group [odb::dbGroup_create $region splitter]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
}

# port buffers once the fence is gone, so that the output buffers land in the east strip
proc after_global_placement {} {
    set block [ord::get_db_block]
    odb::dbGroup_destroy [$block findGroup splitter]
    odb::dbRegion_destroy [$block findRegion splitter]
    source $::env(FLOW_DIR)/tsa_top/scan.tcl
    buffer_ports -buffer_cell [base_cell BUFx4]
    move_input_buffers
    split_partition_ties
    create_ndr -name crossing -spacing [list M6 [expr {3 * [microns [[[ord::get_db_tech] findLayer M6] getSpacing]]}]]
    insert_crossing_buffers
}

# buffer_ports leaves the input buffers at their pins, which are over the west SRAM column, and
# legalization packed them into the gaps between its SRAMs, where the first global route overflowed.
# They go to the west edge of the logic channel at the height of their pins.
proc move_input_buffers {} {
    set channel_x 0
    foreach sram [instances_of fakeram7_128x64] {
        set box [$sram getBBox]
        if {[$box xMin] < [dbu [expr {$::env(SPLITTER_WIDTH) / 2}]]} {
            set channel_x [expr {max($channel_x, [$box xMax] + [dbu $::env(MACRO_HALO)])}]
        }
    }
    set moved 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            if {$x < $channel_x} {
                set pin [$bterm getBBox]
                $inst setLocation $channel_x [expr {([$pin yMin] + [$pin yMax]) / 2}]
                incr moved
            }
        }
    }
    puts "ports: $moved input buffers moved to x [microns $channel_x]"
}

# Nets between the splitter and the east column of partitions, and from the west column to the east
# edge, cross a partition, where no cell can stand. Repair put their buffers in the channels, and the
# detours between them took 350 to 550 ps. Each crossing is a held wire on M6 between a buffer at either
# side of the partition it crosses, and gets no repair.
#
# In T19 the held wires ran level with the far partition's pins, which are bunched in a third of its
# height, and those of the feeds had up to 50.5 fF of coupling in 58.3 fF and 403.9 ps of slew at the
# far pin. They are spread evenly over the middle of the row instead, in the order of their pins, and
# the buffer at the far side carries each along the channel to its pin. Within about 18 um of a
# partition's north or south edge, global routing took held wires round along the channel between the
# rows or the die edge (runs T21 to T23), so the spread keeps clear of both edges.
proc insert_crossing_buffers {} {
    set partitions [instances_of tsa_band]
    set columns [lsort -unique -integer [lmap inst $partitions {[$inst getBBox] xMin}]]
    set near_x [lindex $columns 0]
    set far_x [lindex $columns end]
    set rows {}
    foreach inst $partitions {
        dict set rows [[$inst getBBox] xMin],[[$inst getBBox] yMin] $inst
    }
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    set ::crossings 0
    set ::port_buffers_removed 0
    set ::landing_buffers 0
    set ::feed_landings 0
    set ::spaced_crossings 0
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$box xMin] == $far_x} {
            set crossings {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq $clock_net || [tie_driver $net] ne "NULL"} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
                if {[$iterm isInputSignal] && ![[[[driver_iterm $net] getInst] getMaster] isBlock]} {
                    lappend crossings [list [pin_y $iterm] feed $iterm]
                } elseif {[$iterm isOutputSignal] && [edge_of $iterm] eq "west"} {
                    lappend crossings [list [pin_y $iterm] response $iterm]
                }
            }
            set margin [dbu $::env(CROSSING_MARGIN)]
            set step [expr {([$box getDY] - 2.0 * $margin) / max([llength $crossings], 1)}]
            set index 0
            foreach crossing [lsort -integer -index 0 $crossings] {
                lassign $crossing pin kind iterm
                set y [expr {int([$box yMin] + $margin + ($index + 0.5) * $step)}]
                incr index
                set net [$iterm getNet]
                if {$kind eq "feed"} {
                    # splitter to a far partition; the near partition keeps its own pin on the splitter's net
                    set wire [crossing_buffer $net [list $iterm] $near_x $y loads]
                    crossing_buffer $wire [list $iterm] $far_x $y loads BUFx4
                    incr ::feed_landings
                    hold_crossing $wire
                } else {
                    # far partition back to the splitter, driven across from the channel beside it
                    [crossing_buffer $net [list $iterm] $far_x $y driver] setDoNotTouch 1
                    space_crossing [hold_crossing [landing_buffer $net $near_x $y]]
                }
            }
        } else {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal] || [edge_of $iterm] ne "east"} continue
                set beyond 0
                foreach other [$net getITerms] {
                    if {[lindex [[$other getInst] getLocation] 0] > $far_x} {
                        set beyond 1
                    }
                }
                if {$beyond} {
                    # west column to the east edge, across the far partition of the row, level with the port
                    crossing_buffer $net [list $iterm] $far_x [pin_y $iterm] driver
                    set buffer [[ord::get_db_block] findInst crossing_buffer$::crossings]
                    set port_net [hold_crossing [remove_port_buffer $net]]
                    level_with_port $buffer $port_net
                }
            }
        }
    }
    puts "crossings: $::crossings buffers, $::port_buffers_removed of them driving their output port,\
        $::feed_landings at the far end of a feed crossing and $::landing_buffers at the splitter's end of a\
        response crossing, $::spaced_crossings held wires with a free M6 track on either side"
}

# The wire across a partition is held, so that repair puts no buffers on it: they could stand only in the
# channels, off the straight path, and six of them on one response net took 300 ps in run T6. A rule of
# double width on M6 (run T9) left the estimate unchanged and slowed detailed routing three to five times.
proc hold_crossing {net} {
    $net setDoNotTouch 1
    return $net
}

# The held wire of a response crossing keeps a free M6 track on either side. In run T16 the wire of
# rsp_data[98], 181 um from its BUFx12f to the landing buffer, had 46.5 fF at SS, 30.4 fF of it coupling
# to neighbouring wires at minimum spacing, and reached 321.3 ps of slew at the landing buffer (cell
# limit 320). A wider wire is not allowed on M6: its width table steps from 0.032 to 0.16 um. The rule
# does not serve the feed and output crossings as well: with it on all 621 held wires, global routing
# sent 173 of them round the partitions on M2 and M3 (run T20), and with it given only to detailed
# routing, the first pass had reached half of the die after 37 minutes (run T22).
proc space_crossing {net} {
    $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule crossing]
    incr ::spaced_crossings
    return $net
}

# The buffer of an output crossing stands level with its port, so that the held wire runs straight
# along one M6 track. Level with the partition pin, the wire had to climb to the port over the far
# partition, where only M7 runs north and south, and the router took three of them round through the
# channel on M4 instead (up to 393.9 ps at band2_y[16] in run T19).
proc level_with_port {buffer net} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "crossings: [$net getName] drives [llength $bterms] ports"
    }
    set pin [[lindex $bterms 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax] - [[$buffer getMaster] getHeight]) / 2}]
    $buffer setLocation [lindex [$buffer getLocation] 0] $y
}

# A response crossing ends in a buffer in the channel west of the near partition, so that the held wire
# spans the partition alone. Run T14 carried it on to the configuration unit's gates in the splitter
# column, 202 um from its driver, and one of their inputs saw 324 ps of slew (cell limit 320).
proc landing_buffer {net near_x y} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[lindex [[$iterm getInst] getLocation] 0] >= $near_x} {
            return $net
        }
        lappend loads $iterm
    }
    if {[llength $loads] == 0 || [llength [$net getBTerms]] != 0} {
        return $net
    }
    crossing_buffer $net $loads $near_x $y loads BUFx4
    incr ::landing_buffers
    return $net
}

# The buffer stands at the edge of a partition, level with the pin. It takes over either some loads
# of the net or its driving pin, and returns the net between it and those pins. Only the wire is held:
# repair_design stops (RSZ-3006) at a held buffer among the loads of a net it buffers, and
# global_connect skips held cells.
proc crossing_buffer {net pins edge_x y side {cell BUFx12f}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [base_cell $cell]]
    set index [incr ::crossings]
    set buffer [odb::dbInst_create $block $master crossing_buffer$index]
    set wire [odb::dbNet_create $block crossing$index]
    foreach pin $pins {
        $pin disconnect
        $pin connect $wire
    }
    if {$side eq "loads"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $wire
    } else {
        [$buffer findITerm A] connect $wire
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation [expr {$edge_x - [dbu 1.0] - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    return $wire
}

# The crossing buffer drives the output port itself. With a port buffer in the east strip as well, the
# crossing had to come down to M1 among 400 port buffers, and global routing sent five of them round the
# partition along its edge at up to 530 ps of slew (run T10 on clock-tree views).
proc remove_port_buffer {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return $net
    }
    set buffer [[lindex $loads 0] getInst]
    set port_net [[$buffer findITerm Y] getNet]
    if {![string match BUF* [[$buffer getMaster] getName]] || [llength [$port_net getBTerms]] != 1} {
        return $net
    }
    set driver [driver_iterm $net]
    odb::dbInst_destroy $buffer
    $driver disconnect
    odb::dbNet_destroy $net
    $driver connect $port_net
    incr ::port_buffers_removed
    return $port_net
}

proc edge_of {iterm} {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "crossings: [$net getName] has no driving pin"
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Synthesis leaves one tie cell for the whole top, and the reply inputs of three partitions hang on it:
# a net of 291 pins across the die. Each partition gets its own tie cell beside its pins instead.
proc split_partition_ties {} {
    set block [ord::get_db_block]
    foreach inst [instances_of tsa_band] {
        set ties {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set driver [tie_driver $net]
            if {$driver ne "NULL"} {
                dict lappend ties [[$driver getMaster] getName] $iterm
            }
        }
        dict for {master iterms} $ties {
            set name [$inst getName]_[string tolower [string range $master 0 4]]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_y]
            foreach term [$tie getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $net
                }
            }
            set y 0
            foreach iterm $iterms {
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                remove_unloaded $old
                set box [$iterm getBBox]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [expr {[[$inst getBBox] xMin] - [dbu 2.0] - [[$tie getMaster] getWidth]}]
            $tie setLocation $x [expr {$y / [llength $iterms]}]
            $tie setPlacementStatus PLACED
            puts "ties: $name drives [llength $iterms] pins of [$inst getName]"
        }
    }
}

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
