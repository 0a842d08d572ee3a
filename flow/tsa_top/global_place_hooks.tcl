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
    split_partition_ties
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
