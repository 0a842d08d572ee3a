source $::env(FLOW_DIR)/common/session.tcl

# one corner a session, so that each view gets its own clock-to-output
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get {slow SS typical TT fast FF} $corner] $::env(VT_LIST)] [macro_libs]] {
    read_liberty $lib
}
foreach block $::env(BLOCKS) {
    read_liberty $::env(BLOCK_VIEW_DIR)/${block}_$corner.lib
}

set source $::env(VIEWS_SOURCE)
if {$source ni {place cts global_route final}} {
    error "views: no recipe for views from the $source stage"
}
read_db $stage_dir/$source.odb
source $platform_dir/setRC.tcl

# Up to placement the clocks are ideal. From the tree on they are propagated, and the views carry the
# insertion delay in their clock tree path groups.
set ::clock_tree_built [expr {$source ne "place"}]
read_constraints
switch $source {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer $::env(CLOCK_LAYER)
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    final {
        read_spef $stage_dir/final_$corner.spef
    }
}

set name $::env(DESIGN_NAME)
set view $::env(VIEWS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view.tmp

# The level above balances its own registers against this level's mean register latency, which the
# ports' budgets count from. The Liberty clock tree paths give only the earliest and the latest sink
# (210 and 315 ps at SS in run B23, with the mean at about 265).
set mean [expr {$::clock_tree_built ? [mean_clock_arrival [get_name [lindex [all_clocks] 0]]] : 0.0}]
set latency_file [open $::env(VIEWS_DIR)/${name}_$corner.clock w]
puts $latency_file [format "mean_register_clock_latency_ps %.1f" $mean]
close $latency_file
puts [format "views: mean register clock latency %.1f ps at the %s corner" $mean $corner]

# write_timing_model picks the earliest and the latest sink by their whole insertion delay, the clock
# tree path of a hardened block's view included, but writes only the network delay to the sink. When
# that sink is a block's clock pin, the block's own tree is lost: the top's max_clock_tree_path was
# 153.5 ps at SS (the wire to a partition's clock pin), under its min of 304.8 ps (an SRAM clock pin).
# The block's part is added back here, measured without derates as write_timing_model measures.
set internal {rise {min 0.0 max 0.0} fall {min 0.0 max 0.0}}
set network {}
if {$::clock_tree_built} {
    unset_timing_derate
    sta::redirect_string_begin
    report_clock_latency -clocks [lindex [all_clocks] 0] -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : ""}]
        } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+internal clock latency} $line -> early late]} {
            dict set internal $edge [dict create min $early max $late]
        } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+network latency} $line -> delay]} {
            dict lappend network $edge $delay
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $network $edge] || [llength [dict get $network $edge]] != 2} {
            error "views: no $edge network latency in report_clock_latency:\n$report"
        }
    }
}

# With ideal clocks write_timing_model still measures the unbuffered clock net (about 1 ns) into
# min_ and max_clock_tree_path, which the level above would take off every clock-to-output arc.
# Placed views keep the arcs and drop those two timing groups.
set source_lib [open $view.tmp]
set target_lib [open $view w]
set group {}
set depth 0
set kept 0
set dropped 0
while {[gets $source_lib line] >= 0} {
    if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        puts $target_lib $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        set text [join $group \n]
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $text -> side]} {
            if {$::clock_tree_built} {
                incr kept
                foreach {table edge} {cell_rise rise cell_fall fall} {
                    set added [dict get $internal $edge $side]
                    if {$added == 0} continue
                    set values [format {(%s\(scalar\) \{\s*values\(")([^"]+)} $table]
                    if {![regexp $values $text -> head written]} {
                        error "views: no scalar $table in the ${side}_clock_tree_path of [file tail $view]"
                    }
                    set measured [lindex [dict get $network $edge] [expr {$side eq "min" ? 0 : 1}]]
                    if {abs($measured - $written) > 0.01} {
                        error "views: ${side}_clock_tree_path $edge is $written ps, report_clock_latency $measured ps"
                    }
                    set total [format %.5f [expr {$written + $added}]]
                    regsub $values $text "\\1$total" text
                    puts "views: ${side}_clock_tree_path $edge $written ps plus $added ps inside the blocks, $total ps"
                }
                puts $target_lib $text
            } else {
                incr dropped
            }
        } else {
            puts $target_lib $text
        }
        set group {}
    }
}
close $source_lib
close $target_lib
file delete $view.tmp
if {$::clock_tree_built && $kept != 2} {
    error "views: [file tail $view] has $kept clock tree path groups, expected 2"
}
if {!$::clock_tree_built && $dropped != 2} {
    error "views: [file tail $view] had $dropped clock tree path groups, expected 2"
}
puts "views: [file tail $view] from $source, $kept clock tree path groups kept, $dropped dropped"

# The hand-off view is this view with the limits of each signal pin: max_transition from the cells on
# the pin's net and the SDC, and on outputs max_capacitance, the driver's limit less the load that the
# net already has inside. The level above is built on the view without them.
# Placed views have ideal clocks, whose nets OpenSTA does not check, and are never handed off.
if {$::clock_tree_built} {
    set_load 0 [all_outputs]
    set_cmd_units -time ps -capacitance fF
    set limits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        set net [$bterm getNet]
        if {$net eq "NULL" || $direction ni {input output}} {
            error "views: port $port ($direction) has no net to take limits from"
        }
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]] -verbose -max_count 1000000 -digits 3
        set report [sta::redirect_string_end]
        set slews {}
        set loads {}
        foreach line [split $report \n] {
            if {[regexp {^max slew\s+([0-9.]+)$} $line -> limit]} {
                lappend slews $limit
            } elseif {[regexp {^max capacitance\s+([0-9.]+)$} $line -> limit]} {
                set driver $limit
            } elseif {[regexp {^capacitance\s+([0-9.]+)$} $line -> load]} {
                lappend loads [expr {$driver - $load}]
            }
        }
        if {![llength $slews] || ($direction eq "output" && ![llength $loads])} {
            error "views: no limits for $port in:\n$report"
        }
        set entry [list max_transition [tcl::mathfunc::min {*}$slews]]
        if {$direction eq "output"} {
            lappend entry max_capacitance [tcl::mathfunc::min {*}$loads]
        }
        dict set limits $port $entry
    }

    set source_lib [open $view]
    set text [read $source_lib]
    close $source_lib
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
        error "views: [file tail $view] is not in ps and fF"
    }
    file mkdir $::env(VIEWS_DIR)/handoff
    set target_lib [open $::env(VIEWS_DIR)/handoff/[file tail $view] w]
    set pin ""
    set written 0
    foreach line [split [string trimright $text \n] \n] {
        puts $target_lib $line
        if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{$} $line -> indent pin]} continue
        if {$pin ne "" && [regexp {^\s*capacitance\s*:} $line]} {
            if {[dict exists $limits $pin]} {
                dict for {attribute value} [dict get $limits $pin] {
                    puts $target_lib [format "%s  %s : %.3f;" $indent $attribute $value]
                }
                dict unset limits $pin
                incr written
            }
            set pin ""
        }
    }
    close $target_lib
    if {[dict size $limits]} {
        error "views: no pin group for [dict keys $limits] in [file tail $view]"
    }
    puts "views: handoff/[file tail $view] with the limits of $written pins"
}

# The reserved M7 tracks are obstructions only to keep the router off them. The LEF has to show them
# free, so they go from this session's copy, and the shapes are written as drawn.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# the LEF comes last, so that it marks a complete set of views
if {$corner eq "fast"} {
    write_abstract_lef {*}$::env(ABSTRACT_LEF_OPTIONS) $::env(VIEWS_DIR)/$name.lef
}
