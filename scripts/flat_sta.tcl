proc stop {message} {
    puts "FLAT STA FAIL (cannot run: $message)"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path] || [file size $path] == 0} {
        stop "$name $path is missing or empty"
    }
    return $path
}

setting PLATFORM_DIR
setting MACROS
source flow/common/platform.tcl
source flow/common/seq_liberty.tcl

# Until the levels are routed, a placed database gives its netlist and estimated parasitics. This part
# runs in openroad, once per level, and the timing below runs in sta.
if {[info exists ::env(ESTIMATE_DB)]} {
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs SS [setting VT_LIST]] [macro_libs]] {
        read_liberty $lib
    }
    read_db [input_file ESTIMATE_DB]
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file [setting ESTIMATE_SPEF]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [setting ESTIMATE_NETLIST]
    exit 0
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [input_file FLAT_SDC]
set partitions [setting FLAT_PARTITIONS]
set top_netlist [input_file TOP_NETLIST]
set band_netlist [input_file BAND_NETLIST]
set top_spef [input_file TOP_SPEF]
set band_spef [input_file BAND_SPEF]
if {$corner ni {SS FF}} {
    stop "FLAT_CORNER is $corner, not SS or FF"
}
puts "flat timing of tsa_top, mode $mode, corner $corner"
puts "netlists $top_netlist and $band_netlist, parasitics $top_spef and $band_spef"
set started [clock seconds]

# SEQ views without the clock gate condition, as sign-off reads them
set liberty_dir [setting LIBERTY_DIR]
if {[catch {seq_liberty_copies [concat [cell_libs $corner [setting VT_LIST]] [macro_libs]] $liberty_dir} libs]} {
    stop $libs
}
puts "clock gates: condition taken out of every clock gate, copies of the SEQ views in $liberty_dir"

suppress_msg 1212
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $band_netlist
    read_verilog $top_netlist
    sta::redirect_string_begin
    link_design tsa_top
    set linked [sta::redirect_string_end]
} message]} {
    stop $message
}
puts $linked
if {[regexp {module (\S+) not found} $linked -> cell]} {
    stop "$cell has no timing view"
}
foreach name $partitions {
    set instance [get_cells -quiet $name]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "tsa_band"} {
        stop "no tsa_band instance $name"
    }
}

set ::clock_tree_built [setting CLOCK_TREE_BUILT]

# The top's parasitics go first. A partition's port nets, read after them with -path, then join the
# top nets' networks, so that drivers on either side see the whole net.
if {[catch {
    read_spef $top_spef
    foreach name $partitions {
        read_spef -path $name $band_spef
    }
    read_sdc $sdc
} message]} {
    stop $message
}

# the top's SDC derates its own SRAM shape, and the partitions' tables have a typical view only too
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set faults {}

# parasitics on every loaded net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
set section ""
set unloaded 0
set unannotated {}
set partial {}
foreach line $annotation {
    if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
        set section none
    } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
        stop "unexpected line in the parasitic annotation report: $line"
    }
}
if {$section ne "partial"} {
    stop "the parasitic annotation report is incomplete"
}
if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 2]"
}
if {[llength $partial]} {
    lappend faults "[llength $partial] drivers with part of their net unannotated, first [lrange $partial 0 2]"
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partly,\
    $unloaded drivers without load left out"

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set endpoints 0
if {[string trim $unconstrained] ne ""} {
    if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $unconstrained -> endpoints]} {
        stop "unexpected check_setup report: [string range $unconstrained 0 200]"
    }
    puts $unconstrained
    lappend faults "unconstrained endpoints: $endpoints"
}

# slack, in ps
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-6} {
        stop "no $check path is timed"
    }
    set worst [expr {$worst * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
    if {$worst < 0} {
        lappend faults [format "negative %s slack, WNS %.1f ps TNS %.1f ps" $check $worst $total]
    }
    report_checks -path_delay $side -format end -group_path_count 10 -digits 1
    report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
}

# register clock pins without their active edge
# The unconstrained endpoint report does not list the data pins of such a register.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    set vertex [lindex [$pin vertices] 0]
    set active rise
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
        set arc [$arcs next]
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$arc timing_arcs] 0] from_edge_name]
        }
    }
    $arcs finish
    set paths [$vertex path_iterator $active max]
    if {![$paths has_next]} {
        lappend unclocked [get_full_name $pin]
    }
    $paths finish
}
puts "register clock pins: [llength $unclocked] of [llength $registers] without their active clock edge"
if {[llength $unclocked]} {
    lappend faults "unclocked register clock pins: [llength $unclocked], first [lrange [lsort $unclocked] 0 2]"
}

set summary "$mode $corner: [join $figures {, }], unconstrained endpoints $endpoints,\
    unclocked register clock pins [llength $unclocked], [expr {[clock seconds] - $started}] s"
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    puts "FLAT STA FAIL ($summary)"
    exit 1
}
puts "FLAT STA PASS ($summary)"
