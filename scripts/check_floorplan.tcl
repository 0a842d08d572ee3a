set faults 0
set broken 0

proc stop {message} {
    puts "FLOORPLAN CHECK FAIL (cannot run: $message)"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc fault {item message} {
    incr ::faults
    puts "FAULT $item: $message"
}

proc pass {item message} {
    puts "ok    $item: $message"
}

proc fault_list {item message names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    fault $item "$message ([llength $names]): [join $shown {, }]"
}

# An item that throws is a fault of its own, and the check ends as one that could not run.
proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        incr ::broken
        puts "FAULT $name: could not run ($message)"
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc box_microns {box} {
    return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set level [setting LEVEL]
set database [setting CHECK_DB]
set stage [setting CHECK_STAGE]
if {$level ni {tsa_band tsa_top}} {
    stop "unknown level $level"
}
if {![file readable $database]} {
    stop "no database $database"
}
puts "floorplan check of $level, stage $stage, on $database"

if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
if {[$block getName] ne $level} {
    stop "$database holds [$block getName], not $level"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[llength [$block getRows]] == 0} {
    stop "$database has no rows"
}
if {[$core dx] <= 0 || [$core dy] <= 0} {
    stop "$database has no core area"
}

# instances by kind
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match fakeram7_* [$master getName]]} {
            lappend srams $inst
        } else {
            lappend partitions $inst
        }
    } else {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    stop "$database has no standard cells"
}
if {[llength $srams] != [setting SRAM_COUNT]} {
    stop "expected [setting SRAM_COUNT] SRAMs, found [llength $srams]"
}
if {$level eq "tsa_top" && [llength $partitions] != 4} {
    stop "expected 4 tsa_band instances, found [llength $partitions]"
}
if {$level eq "tsa_band" && [llength $partitions] != 0} {
    stop "the partition holds blocks other than SRAMs: [llength $partitions]"
}

# Outlines and origins are snapped to tracks and rows by the flow, so planned sizes hold to one step.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set snap [microns [expr {max([[$tech findLayer M4] getPitch], [[$tech findLayer M6] getPitch], $row_height)}]]

# utilization
item utilization {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] ||
            [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set sram_area 0.0
    foreach inst $srams {
        set master [$inst getMaster]
        set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

    # at the top the partitions are holes in the core, and the figure covers the splitter and channels
    foreach inst $partitions {
        set box [$inst getBBox]
        set core_area [expr {$core_area - [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
    set target [setting UTIL_TARGET]
    set summary [format "%.1f %% (cells %.1f um2, SRAMs %.1f um2, core %.1f um2)" \
        $utilization $cell_area $sram_area $core_area]
    if {$stage in {floorplan pdn global_place place}} {
        set limit [setting UTIL_PLACE_LIMIT]
        set summary "$summary; the $target % target holds on the final layout, and before repair and the\
            clock tree the limit is $limit %"
    } else {
        set limit $target
        set summary "$summary against the $target % target"
    }
    if {$utilization > $limit} {
        fault utilization $summary
    } else {
        pass utilization $summary
    }
}

# partition outline
if {$level eq "tsa_band"} {
    item outline {
        set width [microns [$core dx]]
        set height [microns [$core dy]]
        set planned_width [setting CORE_WIDTH]
        set planned_height [setting CORE_HEIGHT]
        set summary [format "core %.3f x %.3f um, planned %.3f x %.3f um" $width $height $planned_width $planned_height]
        if {abs($width - $planned_width) > $snap || abs($height - $planned_height) > $snap} {
            fault outline $summary
        } else {
            pass outline $summary
        }
    }
}

# keep-outs
item keep-outs {
    set halo [setting MACRO_HALO]
    set zones {}
    foreach inst $srams {
        set box [$inst getBBox]
        set margin [expr {round($halo * $units)}]
        set instance_halo [$inst getHalo]
        if {$instance_halo ne "NULL"} {
            set margin [expr {max($margin, [$instance_halo xMin], [$instance_halo yMin], \
                [$instance_halo xMax], [$instance_halo yMax])}]
        }
        lappend zones [list $inst [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]]
    }
    foreach inst $partitions {
        lappend zones [list $inst [corners [$inst getBBox]]]
    }
    set intruders {}
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [corners [$inst getBBox]]
        foreach zone $zones {
            if {[overlaps $box [lindex $zone 1]]} {
                lappend intruders "[$inst getName] in [[lindex $zone 0] getName]"
                break
            }
        }
    }
    set unplaced 0
    foreach inst $cells {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        fault keep-outs "$unplaced standard cells are not placed"
    }
    if {[llength $intruders]} {
        fault_list keep-outs "standard cells inside an SRAM halo of $halo um or a partition" $intruders
    } else {
        pass keep-outs "[llength $cells] cells clear of a $halo um halo around [llength $srams] SRAMs"
    }
}

# pin sides and layers
item pins {
    set layer [setting PIN_LAYER]
    set wrong {}
    set off_layer {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] == 0} {
            lappend wrong "$name unplaced"
            continue
        }
        incr count
        set expected [dict get {INPUT west OUTPUT east} [$bterm getIoType]]
        foreach pattern [setting WEST_OUTPUTS] {
            if {[string match $pattern $name]} {
                set expected west
            }
        }
        foreach box $boxes {
            set side inside
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            }
            if {$side ne $expected} {
                lappend wrong "$name ([string tolower [$bterm getIoType]]) on the $side edge"
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                lappend off_layer "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    if {$count == 0} {
        error "no signal pins"
    }
    if {[llength $wrong]} {
        fault_list pins "pins off their edge" $wrong
    }
    if {[llength $off_layer]} {
        fault_list pins "pins not on $layer" $off_layer
    }
    if {[llength $wrong] == 0 && [llength $off_layer] == 0} {
        if {[llength [setting WEST_OUTPUTS]]} {
            pass pins "$count signal pins on $layer, inputs and [join [setting WEST_OUTPUTS] {, }] on the west\
                edge, other outputs on the east edge"
        } else {
            pass pins "$count signal pins on $layer, inputs on the west edge, outputs on the east edge"
        }
    }

    # the flow gives clk a window of 1 % of the edge at mid-height
    set clock [$block findBTerm clk]
    if {$clock eq "NULL"} {
        error "no clk port"
    }
    set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set offset [microns [expr {([$box yMin] + [$box yMax]) / 2.0 - $middle}]]
    set window [expr {0.005 * [microns [$die dy]]}]
    set summary [format "clk %.3f um from mid-height, window %.3f um" $offset $window]
    if {abs($offset) > $window} {
        fault pins $summary
    } else {
        pass pins $summary
    }
}

# SRAM orientation and pin sides
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west && $east} {
        return both
    }
    if {$west + $east == 0} {
        error "[$inst getName] has no signal pins"
    }
    return [expr {$west ? "west" : "east"}]
}

item macros {
    set reach [expr {round([setting PIN_REACH] * $units)}]
    set blocks [concat $srams $partitions]
    set before $faults
    foreach inst $srams {
        set name [$inst getName]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            fault macros "$name is $orient, not R0 or MY"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault macros "$name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set side [pin_side $inst]
        if {$side eq "west"} {
            set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
        } elseif {$side eq "east"} {
            set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
        } else {
            fault macros "$name has pins on both sides"
            continue
        }
        if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
            fault macros "$name ($orient) has its pins against the $side core edge"
        }
        foreach other $blocks {
            if {$other ne $inst && [overlaps $front [corners [$other getBBox]]]} {
                fault macros "$name ($orient) has its pins facing [$other getName]"
            }
        }
        foreach other $srams {
            if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} {
                fault macros "$name overlaps [$other getName]"
            }
        }
    }

    # splitter columns: west MY, east R0
    if {$level eq "tsa_top"} {
        set split [expr {[$die xMin] + round([setting SPLITTER_WIDTH] * $units / 2.0)}]
        set columns [dict create west 0 east 0]
        foreach inst $srams {
            set box [$inst getBBox]
            set column [expr {[$box xMin] + [$box xMax] < 2 * $split ? "west" : "east"}]
            dict incr columns $column
            set expected [dict get {west MY east R0} $column]
            if {[$inst getOrient] ne $expected} {
                fault macros "[$inst getName] in the $column SRAM column is [$inst getOrient], not $expected"
            }
        }
        if {[dict get $columns west] != 8 || [dict get $columns east] != 8} {
            fault macros "SRAM columns hold [dict get $columns west] (west) and [dict get $columns east] (east), not 8 and 8"
        }
    }
    if {$faults == $before} {
        pass macros "[llength $srams] SRAMs fixed, R0 or MY, pins facing [setting PIN_REACH] um of open core"
    }
}

# partition array
if {$level eq "tsa_top"} {
    item partitions {
        set before $faults
        foreach band {0 1 2 3} {
            set inst [$block findInst u_band$band]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tsa_band"} {
                error "no tsa_band instance u_band$band"
            }
            set place($band) [$inst getBBox]
            if {[$inst getOrient] ne "R0"} {
                fault partitions "u_band$band is [$inst getOrient], not R0"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                fault partitions "u_band$band is [$inst getPlacementStatus], not fixed"
            }
        }
        foreach {west east} {0 1 2 3} {
            if {[$place($west) xMax] > [$place($east) xMin]} {
                fault partitions "u_band$west is not west of u_band$east"
            }
        }
        foreach {north south} {0 2 1 3} {
            if {[$place($north) yMin] < [$place($south) yMax]} {
                fault partitions "u_band$north is not north of u_band$south"
            }
        }
        if {[$place(0) xMin] != [$place(2) xMin] || [$place(1) xMin] != [$place(3) xMin] ||
            [$place(0) yMin] != [$place(1) yMin] || [$place(2) yMin] != [$place(3) yMin]} {
            fault partitions "the partitions are not on a 2 x 2 grid"
        }
        if {$faults == $before} {
            pass partitions "u_band0 north-west, u_band1 north-east, u_band2 south-west, u_band3 south-east, all R0"
        }
    }
}

# scan chains
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# chain endpoints on a net, through buffers and inverters: flop SI pins, partition scan inputs, scan outputs
proc chain_sinks {net {depth 0}} {
    set sinks {}
    if {$net eq "NULL" || $depth > 64} {
        return $sinks
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {$master eq "tsa_band" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend sinks [list partition $inst $index]
        } elseif {[is_buffer $inst] || ([string match AND2* $master] && $pin eq "A"
                  && [source_port [[$inst findITerm B] getNet]] eq "scan_en")} {
            # the scan output gate passes the chain while scan_en is high
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT"} {
                    lappend sinks {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $sinks
}

# driver of a net traced back through buffers to a port name, or empty
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [is_buffer [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

item scan {
    set chains [setting SCAN_CHAINS]
    set scan_flops {}
    set kept {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        if {[string match SDFH* [$master getName]]} {
            lappend scan_flops $inst
        } else {
            lappend kept [$inst getName]
        }
    }
    if {[llength $scan_flops] == 0} {
        error "no SDFH flip-flops"
    }

    # only the reset synchronizer stages stay off the chains
    set expected_kept [setting SCAN_KEPT]
    set stray {}
    foreach name $kept {
        set excluded 0
        foreach pattern [setting SCAN_EXCLUDE] {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend stray $name
        }
    }
    if {[llength $stray]} {
        fault_list scan "flip-flops without scan" $stray
    }
    if {[llength $kept] - [llength $stray] != $expected_kept} {
        fault scan "[expr {[llength $kept] - [llength $stray]}] flip-flops kept off the chains, expected $expected_kept"
    }

    set enable_cache [dict create]
    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL"} {
            fault scan "no port scan_in\[$chain\]"
            continue
        }
        set net [$input getNet]
        set length 0
        set last "scan_in\[$chain\]"
        set route {}
        set bad_enable {}
        while 1 {
            set sinks [chain_sinks $net]
            if {[llength $sinks] == 0} {
                fault scan "chain $chain is cut after $last ($length flops)"
                break
            }
            if {[llength $sinks] > 1} {
                fault scan "chain $chain forks after $last"
                break
            }
            lassign [lindex $sinks 0] kind object index
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    fault scan "chain $chain ends on [$object getName]"
                }
                break
            }
            if {$kind eq "partition"} {
                lappend route "[$object getName] chain $index"
                set last "[$object getName]/scan_out\[$index\]"
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
                continue
            }
            set name [$object getName]
            if {[dict exists $on_chain $name]} {
                fault scan "chain $chain runs into $name again, which is on chain [dict get $on_chain $name]"
                break
            }
            dict set on_chain $name $chain
            incr length
            set enable_net [[$object findITerm SE] getNet]
            if {![dict exists $enable_cache $enable_net]} {
                dict set enable_cache $enable_net [source_port $enable_net]
            }
            if {[dict get $enable_cache $enable_net] ne "scan_en"} {
                lappend bad_enable $name
            }
            if {[[$object findITerm D] getNet] eq "NULL"} {
                fault scan "$name has no D input"
            }
            set last $name
            set net [[$object findITerm QN] getNet]
        }
        if {[llength $bad_enable]} {
            fault_list scan "flops of chain $chain with SE not on scan_en" $bad_enable
        }

        # top chains pass chain i mod 4 of u_band0 and u_band1, or of u_band2 and u_band3
        if {$level eq "tsa_top"} {
            set index [expr {$chain % 4}]
            set pair [expr {$chain < 4 ? {u_band0 u_band1} : {u_band2 u_band3}}]
            set planned [list "[lindex $pair 0] chain $index" "[lindex $pair 1] chain $index"]
            if {$route ne $planned} {
                fault scan "chain $chain runs through {[join $route {, }]}, not {[join $planned {, }]}"
            }
        }
        lappend lengths $length
    }

    set unchained {}
    foreach inst $scan_flops {
        if {![dict exists $on_chain [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    }
    if {[llength $unchained]} {
        fault_list scan "scan flip-flops on no chain" $unchained
    }

    # the flow deals flops out in equal counts, so lengths differ by one at most
    set segment [expr {$level eq "tsa_top" ? "top segments" : "chains"}]
    if {[llength $lengths] == $chains} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        set summary "$chains $segment of [join $lengths {, }] flops, [llength $kept] flops kept off"
        if {$spread > 1} {
            fault scan "$summary, spread $spread is over 1"
        } else {
            pass scan $summary
        }
    }
}

# routing layers
item routing {
    set highest [$block getMaxRoutingLayer]
    set layer [$tech findRoutingLayer $highest]
    if {$highest <= 0 || $layer eq "NULL"} {
        error "the database has no signal routing layer setting"
    }
    set planned [setting MAX_ROUTING_LAYER]
    set clock [$tech findRoutingLayer [$block getMaxLayerForClock]]
    set summary "signals up to [$layer getName], clocks up to [expr {$clock eq {NULL} ? {unset} : [$clock getName]}]"
    if {[$layer getName] ne $planned} {
        fault routing "$summary, planned $planned"
    } elseif {$clock eq "NULL" || [$clock getRoutingLevel] > [$layer getRoutingLevel]} {
        fault routing "$summary, clocks above signals"
    } else {
        pass routing $summary
    }
}

if {$level eq "tsa_top"} {

    # M7 reservation
    item m7-reservation {
        set m7 [$tech findLayer M7]
        set every [setting M7_RESERVED_EVERY]
        set tracks [[$block findTrackGrid $m7] getGridX]
        if {[llength $tracks] == 0} {
            error "no M7 tracks"
        }
        set covers {}
        set partial {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $m7} continue
            if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
                lappend partial [box_microns $box]
                continue
            }
            lappend covers [list [$box xMin] [$box xMax]]
        }
        if {[llength $partial]} {
            fault_list m7-reservation "M7 obstructions short of the full height" $partial
        }
        set covers [lsort -integer -index 0 $covers]

        set half [expr {[$m7 getWidth] / 2}]
        set next 0
        set reserved {}
        set index 0
        foreach x $tracks {
            while {$next < [llength $covers] && [lindex $covers $next 1] < $x + $half} {
                incr next
            }
            if {$next < [llength $covers] && [lindex $covers $next 0] <= $x - $half} {
                lappend reserved $index
            }
            incr index
        }
        if {[llength $reserved] == 0} {
            fault m7-reservation "no M7 track is reserved ([llength $covers] full-height M7 obstructions)"
        } else {
            set phase [expr {[lindex $reserved 0] % $every}]
            set missing {}
            set extra {}
            set reserved_set [dict create]
            foreach index $reserved {
                dict set reserved_set $index 1
                if {$index % $every != $phase} {
                    lappend extra [format %.3f [microns [lindex $tracks $index]]]
                }
            }
            for {set index $phase} {$index < [llength $tracks]} {incr index $every} {
                if {![dict exists $reserved_set $index]} {
                    lappend missing [format %.3f [microns [lindex $tracks $index]]]
                }
            }
            if {[llength $missing]} {
                fault_list m7-reservation "M7 tracks of the reserved set are not covered (x in um)" $missing
            }
            if {[llength $extra]} {
                fault_list m7-reservation "M7 tracks outside the one-in-$every set are covered (x in um)" $extra
            }
            if {[llength $missing] == 0 && [llength $extra] == 0} {
                pass m7-reservation "[llength $reserved] of [llength $tracks] M7 tracks covered, one in $every"
            }
        }
    }

    # channels, gap and outline
    item channels {
        set limit [setting CHANNEL_LIMIT]
        foreach band {0 1 2 3} {
            set place($band) [[$block findInst u_band$band] getBBox]
        }
        set sram_east [$die xMin]
        foreach inst $srams {
            set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
        }
        set west_x [expr {min([$place(0) xMin], [$place(2) xMin])}]
        set east_x [expr {max([$place(1) xMax], [$place(3) xMax])}]
        set spaces [list \
            "splitter gap" [microns [expr {$west_x - $sram_east}]] [setting SPLITTER_GAP] \
            "channel between u_band0 and u_band1" [microns [expr {[$place(1) xMin] - [$place(0) xMax]}]] [setting CHANNEL] \
            "channel between u_band2 and u_band3" [microns [expr {[$place(3) xMin] - [$place(2) xMax]}]] [setting CHANNEL] \
            "channel between u_band0 and u_band2" [microns [expr {[$place(0) yMin] - [$place(2) yMax]}]] [setting CHANNEL] \
            "channel between u_band1 and u_band3" [microns [expr {[$place(1) yMin] - [$place(3) yMax]}]] [setting CHANNEL]]
        foreach {name width planned} $spaces {
            set summary [format "%s %.3f um, planned %.1f um, at most %.1f um" $name $width $planned $limit]
            if {$width < 0 || $width > $limit} {
                fault channels $summary
            } else {
                pass channels $summary
            }
        }

        set edges [list \
            "splitter column" [microns [expr {$sram_east - [$die xMin]}]] [setting SPLITTER_WIDTH] \
            "east strip" [microns [expr {[$die xMax] - $east_x}]] [setting EAST_STRIP] \
            "north edge strip" [microns [expr {[$die yMax] - max([$place(0) yMax], [$place(1) yMax])}]] [setting CORE_MARGIN] \
            "south edge strip" [microns [expr {min([$place(2) yMin], [$place(3) yMin]) - [$die yMin]}]] [setting CORE_MARGIN]]
        foreach {name width planned} $edges {
            set summary [format "%s %.3f um, planned %.3f um within %.3f um" $name $width $planned $snap]
            if {abs($width - $planned) > $snap} {
                fault outline $summary
            } else {
                pass outline $summary
            }
        }

        # the plan sizes the partition for a 2:1 outline; 5 % either way is taken as about twice
        set ratio [expr {double([$die dx]) / [$die dy]}]
        set summary [format "die %.3f x %.3f um, width %.2f times the height" [microns [$die dx]] [microns [$die dy]] $ratio]
        if {$ratio < 1.9 || $ratio > 2.1} {
            fault outline $summary
        } else {
            pass outline $summary
        }
    }
}

if {$broken} {
    puts "FLOORPLAN CHECK FAIL ($faults faults, $broken items could not run)"
    exit 2
}
if {$faults} {
    puts "FLOORPLAN CHECK FAIL ($faults faults)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
