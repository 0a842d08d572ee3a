proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
        return $tag
    }
    return other
}

# clock tree cells by the prefixes of the tree builder and the flow, others by their unit prefix
proc unit_of {name} {
    if {[regexp {^(clkbuf|clkload|delaybuf|macro_clock_buffer)} $name]} {
        return (clock)
    }
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
        return (top)
    }
    return $unit
}

# cells, areas and threshold mix; area counts taps but no fill or decap
proc report_cells {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set vts [dict create L 0 R 0 SL 0 other 0]
    set kinds [dict create flops 0 scan_flops 0 clock_gates 0 taps 0 buffers 0]
    set units [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set cell_area [expr {$cell_area + $area}]
        incr cells
        dict incr vts [vt_of $name]
        if {[string match SDF* $name]} { dict incr kinds scan_flops }
        if {[string match DFF* $name]} { dict incr kinds flops }
        if {[string match ICG* $name]} { dict incr kinds clock_gates }
        if {[string match TAPCELL* $name]} { dict incr kinds taps }
        if {[string match BUF* $name] || [string match HB* $name]} { dict incr kinds buffers }
        dict incr units [unit_of [$inst getName]]
    }

    set out [open $file w]
    puts $out [format "core area         %10.1f um2 (%.3f x %.3f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
    puts $out [format "cell area         %10.1f um2 (%d cells, taps included)" $cell_area $cells]
    puts $out [format "macro area        %10.1f um2" $macro_area]
    puts $out [format "utilization       %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    dict for {kind count} $kinds {
        puts $out [format "%-17s %10d" $kind $count]
    }
    dict for {vt count} $vts {
        puts $out [format "Vt %-14s %10d (%.1f %%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $out "cells by unit:"
    foreach unit [lsort [dict keys $units]] {
        puts $out [format "  %-30s %8d" $unit [dict get $units $unit]]
    }
    close $out
}

# worst path of each class at the slow corner
proc report_path_classes {file} {
    set srams [get_cells * -filter "is_memory == 1"]
    group_path -name input -from [all_inputs]
    group_path -name output -to [all_outputs]
    if {[llength $srams]} {
        group_path -name sram_write -to $srams
        group_path -name sram_read -from $srams
    }
    group_path -name register -from [all_registers] -to [all_registers]
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} \
        -digits 1 > $file
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $file
}

proc report_timing_summary {file} {
    report_wns -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 >> $file
}

# instance outlines by unit, for the placement picture
proc write_unit_boxes {file} {
    set out [open $file w]
    set die [[ord::get_db_block] getDieArea]
    puts $out [format "die die %.3f %.3f %.3f %.3f" \
        [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            set unit sram
        } elseif {[string match TAPCELL* [$master getName]]} {
            set unit tap
        } else {
            set unit [lindex [split $name .] 0]
            if {$unit eq $name} { set unit top }
        }
        set box [$inst getBBox]
        puts $out [format "%s %s %.3f %.3f %.3f %.3f" $unit [$master getName] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    close $out
}

# setup and hold at each corner, then the electrical checks. The checks are reported before they are
# counted: the fanout count crashed OpenSTA in a session whose checks had not run yet.
proc report_corner_timing {file} {
    sta::redirect_string_begin
    report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 20 -digits 1
    set checks [sta::redirect_string_end]
    set out [open $file w]
    foreach scene [sta::scenes] {
        set handle [sta::find_scene $scene]
        foreach {check side} {setup max hold min} {
            puts $out [format "%-4s %-5s  wns %8.1f ps  tns %10.1f ps" $scene $check \
                [sta::time_sta_ui [sta::worst_slack_scene $handle $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]]
        }
    }
    puts $out [format "max slew violations %d, max capacitance %d, max fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $out $checks
    close $out
}

# skew and insertion delay of the built tree at each corner
proc report_clock_tree {file} {
    set out [open $file w]
    close $out
    foreach scene [sta::scenes] {
        report_clock_latency -scenes $scene -digits 1 >> $file
        report_clock_skew -setup -scenes $scene -digits 1 >> $file
        report_clock_skew -hold -scenes $scene -digits 1 >> $file
    }
}

# gcells of a usage map (x0,y0,x1,y1,percent) above a percentage
proc gcells_above {map percent} {
    set in [open $map]
    gets $in
    set count 0
    while {[gets $in line] >= 0} {
        if {[lindex [split $line ,] 4] > $percent} {
            incr count
        }
    }
    close $in
    return $count
}
