source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_timing_libs
read_views
read_lef $::env(BLOCK_VIEW_DIR)/tsa_band.lef
read_verilog $stage_dir/synth.v
link_design $::env(DESIGN_NAME)

# scan flops before any timing is built; the reset synchronizer stays off the chains
swap_scan_flops scan_en $::env(SCAN_EXCLUDE)
design_settings

proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-6)}]
}

# outline from its pieces: splitter column, gap, two partitions with a channel, east strip
set tech [ord::get_db_tech]
set partition [[ord::get_db] findMaster tsa_band]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set site [[[ord::get_db] findMaster [base_cell TAPCELL]] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL)

# partition origins sit on the M4 and M5 track pitch, so that their pins meet the top's tracks
set pin_pitch [microns [[$tech findLayer M4] getPitch]]
set west_x [snap_up [expr {$::env(SPLITTER_WIDTH) + $::env(SPLITTER_GAP)}] $pin_pitch]
set east_x [snap_up [expr {$west_x + $partition_width + $channel}] $pin_pitch]
set south_y [snap_up $margin $pin_pitch]
set north_y [snap_up [expr {$south_y + $partition_height + $channel}] $pin_pitch]

set core_width [snap_up [expr {$east_x + $partition_width + $::env(EAST_STRIP) - 2 * $margin}] $site_width]
set core_height [snap_up [expr {$north_y + $partition_height - $margin}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/tsa_top/setup.tcl

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]
puts [format "floorplan: partitions at x %.3f and %.3f, y %.3f and %.3f um" $west_x $east_x $south_y $north_y]
puts [format "floorplan: gap %.3f um, channels %.3f and %.3f um, east strip %.3f um" \
    [expr {$west_x - $::env(SPLITTER_WIDTH)}] \
    [expr {$east_x - $west_x - $partition_width}] [expr {$north_y - $south_y - $partition_height}] \
    [expr {$die_width - $east_x - $partition_width}]]

# partitions in a 2 x 2 array: band 0 north-west, 1 north-east, 2 south-west, 3 south-east
set partitions [instances_of tsa_band]
if {[llength $partitions] != 4} {
    error "floorplan: expected 4 tsa_band instances, found [llength $partitions]"
}
foreach inst $partitions {
    if {![regexp {u_band([0-3])$} [$inst getName] -> band]} {
        error "floorplan: partition [$inst getName] has no band number"
    }
    set x [expr {$band % 2 ? $east_x : $west_x}]
    set y [expr {$band < 2 ? $north_y : $south_y}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# block buffer: bank 0 in the west column (MY) and bank 1 in the east column (R0), so that all
# pins face the logic channel; X lanes in the south half and Y lanes in the north half, like the pins
set srams [instances_of fakeram7_128x64]
if {[llength $srams] != 16} {
    error "floorplan: expected 16 fakeram7_128x64, found [llength $srams]"
}
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set east_column_x [expr {$::env(SPLITTER_WIDTH) - $sram_width - $margin}]
set sram_pitch [expr {($core_height - $sram_height) / 7.0}]
foreach sram $srams {
    if {![regexp {g_bank\\?\[([01])\\?\]\.g_lane\\?\[([0-3])\\?\]\.u_sram_([xy])} [$sram getName] -> bank lane polarization]} {
        error "floorplan: SRAM [$sram getName] has no bank, lane and polarization"
    }
    set slot [expr {($polarization eq "y" ? 4 : 0) + $lane}]
    if {$bank == 0} {
        place_sram $sram 0 [expr {$slot * $sram_pitch}] MY
        set west_sram $sram
    } else {
        place_sram $sram $east_column_x [expr {$slot * $sram_pitch}] R0
        set east_sram $sram
    }
}
set west_edge [microns [[$west_sram getBBox] xMax]]
set east_edge [microns [[$east_sram getBBox] xMin]]
puts [format "floorplan: SRAM columns end at x %.3f and start at x %.3f um, logic channel %.3f um, SRAM pitch %.3f um" \
    $west_edge $east_edge [expr {$east_edge - $west_edge}] $sram_pitch]

# room for hold buffers at the SRAM inputs
foreach sram $srams {
    puts [reserve_hold_room $sram $::env(MACRO_HALO) $::env(HOLD_BUFFERS_PER_INPUT) \
        $::env(HOLD_RESERVE_DENSITY) [base_cell BUFx2]]
}

# pins on M6, which crosses the SRAM columns and the partitions: bin_x in the south half of the west
# edge, bin_y in the north half, control at mid-height; each pair of partitions has its outputs on
# the east edge at its own height, X data below Y data as on the partition. The west partition's
# outputs cross the east one on held wires level with their ports, and global routing took such wires
# round the partition when they ran near its north or south edge, so the west partition's ports take
# the middle of the edge and the east partition's own ports the outer parts.
proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region left:[span 2 [expr {$middle - 6}]] -pin_names [ports_matching bin_x*]
set_io_pin_constraint -region left:[span [expr {$middle + 6}] [expr {$die_height - 2}]] -pin_names [ports_matching bin_y*]
set_io_pin_constraint -region left:[span [expr {$middle - 6}] [expr {$middle + 6}]] \
    -pin_names [ports_matching {rst_n bin_valid bin_sob bin_cfg scan_en test_mode scan_in*}]
foreach {west east y chains} [list 0 1 $north_y {0 1 2 3} 2 3 $south_y {4 5 6 7}] {
    set control_pins {}
    foreach band [list $west $east] {
        lappend control_pins {*}[ports_matching band${band}_* [list band${band}_x* band${band}_y*]]
    }
    foreach chain $chains {
        lappend control_pins "scan_out\[$chain\]"
    }
    foreach {band polarization low high} [list $east x 0.02 0.2 $west x 0.2 0.4 $west y 0.6 0.8 $east y 0.8 0.98] {
        set_io_pin_constraint -region right:[span [expr {$y + $low * $partition_height}] [expr {$y + $high * $partition_height}]] \
            -pin_names [ports_matching band${band}_${polarization}*]
    }
    set_io_pin_constraint -region right:[span [expr {$y + 0.4 * $partition_height}] [expr {$y + 0.6 * $partition_height}]] \
        -pin_names $control_pins
}
# clk on the M6 track nearest mid-height, placed ahead of the others
set m6_tracks [[ord::get_db_block] findTrackGrid [$tech findLayer M6]]
set track_origin [lindex [$m6_tracks getGridY] 0]
set track_step [expr {[lindex [$m6_tracks getGridY] 1] - $track_origin}]
set clk_y [expr {$track_origin + $track_step * round(([dbu $middle] - $track_origin) / double($track_step))}]
place_pin -pin_name clk -layer M6 -location [list 0 [microns $clk_y]] -pin_size {0.069 0.032} -force_to_die_boundary

# Left to themselves, the pins gathered in the middle of each region, and the first global route
# overflowed at the west edge. Six M6 tracks apart, they fill their regions. The clock's root wire keeps
# double spacing, so no other pin stands within three tracks of clk: in run T10 bin_sob took the next
# track, and the one spacing miss between them outlived 64 routing iterations.
set clk_keepout [expr {3 * [microns $track_step]}]
place_pins -hor_layers M6 -ver_layers M5 -min_distance 6 -min_distance_in_tracks \
    -exclude left:[span [expr {[microns $clk_y] - $clk_keepout}] [expr {[microns $clk_y] + $clk_keepout}]]

# one M7 track in three stays free of block wires for the chip's routing
set m7 [$tech findLayer M7]
set block [ord::get_db_block]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $::env(M7_RESERVED_EVERY) == 1} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [dbu $die_height]
        incr reserved
    }
    incr index
}
puts "floorplan: $reserved of $index M7 tracks reserved"

# well taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master [base_cell TAPCELL] -endcap_master [base_cell TAPCELL] \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

report_design_area
save_stage floorplan
