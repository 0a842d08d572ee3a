proc stop {message} {
    puts "HANDOFF CHECK FAIL (cannot run: $message)"
    exit 2
}

# Every file that the session reads is in the hand-off copy, which is the working folder, or in the
# run-time platform that the hand-off's setup script made in it.
proc handed_off {path} {
    if {[file pathtype $path] ne "relative" || [lsearch [file split $path] ..] >= 0} {
        stop "$path lies outside the hand-off"
    }
    if {![file readable $path] || [file size $path] == 0} {
        stop "$path is missing or empty"
    }
    return $path
}

foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    stop "no corner $corner"
}
puts "hand-off timing of $level, mode $mode, corner $corner, in [pwd]"

# the kit's cell views at the corner, in the releases that the flow reads, and the SRAM views
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        set found [glob -nocomplain platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get {slow SS typical TT fast FF} $corner]_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            stop "no $group $vt library of release $release in platform/lib/NLDM"
        }
        lappend libs [handed_off [lindex $found 0]]
    }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    lappend libs [handed_off platform/lib/NLDM/$macro.lib]
}
source [file dirname [info script]]/seq_liberty.tcl
suppress_msg 1212
if {[catch {
    foreach lib [seq_liberty_copies $libs platform/seq_$corner] {
        read_liberty [handed_off $lib]
    }
    if {$level eq "tsa_top"} {
        read_liberty [handed_off tsa_band/tsa_band_$corner.lib]
    }
    read_verilog [handed_off $level/$level.v]
    link_design $level
    read_spef [handed_off $level/${level}_$corner.spef]
    read_sdc [handed_off $level/${level}_${mode}_$corner.sdc]
} message]} {
    stop $message
}

# as sign-off times: propagated clocks from the SDC, on-chip variation, recovery, removal and
# clock gating checks
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    stop "unexpected parasitic annotation report: $annotation"
}
puts "parasitics: $unannotated drivers unannotated, $partial partly"

# each endpoint's worst path, in ns, where it starts at an input port or ends at an output port
set inputs {}
foreach port [all_inputs] {
    dict set inputs [get_full_name $port] 1
}
set count 0
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set pin [$end pin]
        set start [get_full_name [get_property $end startpoint]]
        set output [$pin is_top_level_port]
        if {!$output && ![dict exists $inputs $start]} continue
        puts [join [list slack $side [$end check_role] $output [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name $pin] $start] \t]
        incr count
    }
}
if {!$count} {
    stop "no path starts at an input port or ends at an output port"
}
puts "hand-off timing: $count port paths"
