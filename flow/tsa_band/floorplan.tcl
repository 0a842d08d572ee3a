source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_timing_libs
read_views
read_verilog $stage_dir/synth.v
link_design $::env(DESIGN_NAME)

# scan flops, swapped before any timing is built so that the rebuild stays cheap
swap_scan_flops scan_en $::env(SCAN_EXCLUDE)
design_settings

# core and die
set margin $::env(CORE_MARGIN)
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# band buffer: X macros stacked from the south edge, Y macros from the north edge, all with their pins
# facing east to the gain stage; the strip to their west keeps the west pins clear of the macros, and
# the gap between the stacks carries those pins' nets east
set buffers [instances_of fakeram7_128x64]
set tables [instances_of fakeram7_256x32]
if {[llength $buffers] != 4 || [llength $tables] != 4} {
    error "floorplan: expected 4 fakeram7_128x64 and 4 fakeram7_256x32, found [llength $buffers] and [llength $tables]"
}
lassign $buffers x_even x_odd y_even y_odd
set buffer_height [microns [[$x_even getMaster] getHeight]]
set x $::env(BUFFER_X)
place_sram $x_even $x 0 MY up
place_sram $x_odd $x $buffer_height MY up
place_sram $y_even $x [expr {$height - 2 * $buffer_height}] MY down
place_sram $y_odd $x [expr {$height - $buffer_height}] MY down

# coefficient tables, one per lane, next to the rotator lanes they feed; the X pair sits south and the
# Y pair north, staggered so that the two pairs never close the core from edge to edge
lassign $tables table_x_even table_x_odd table_y_even table_y_odd
set table_width [microns [[$table_x_even getMaster] getWidth]]
set table_height [microns [[$table_x_even getMaster] getHeight]]
set x $::env(TABLE_X_SOUTH)
place_sram $table_x_even $x 0 R0 up
place_sram $table_x_odd [expr {$x + $table_width}] 0 MY up
set x $::env(TABLE_X_NORTH)
place_sram $table_y_even $x [expr {$height - $table_height}] R0 down
place_sram $table_y_odd [expr {$x + $table_width}] [expr {$height - $table_height}] MY down

# room for hold buffers at the SRAM inputs
foreach sram [concat $buffers $tables] {
    puts [reserve_hold_room $sram $::env(MACRO_HALO) $::env(HOLD_BUFFERS_PER_INPUT) \
        $::env(HOLD_RESERVE_DENSITY) [base_cell BUFx2]]
}

# pins on M4, with X data in the south part of each edge, Y data in the north part and control between
# them. reply_data[95:48] leaves on out_x and reply_data[47:0] on out_y, so each half sits with its lane.
set reply [lsort -dictionary [ports_matching reply_data*]]
set_io_pin_constraint -region left:[edge_span 0.02 0.38] -pin_names [concat [ports_matching feed_x*] [lrange $reply 48 95]]
set_io_pin_constraint -region left:[edge_span 0.62 0.98] -pin_names [concat [ports_matching feed_y*] [lrange $reply 0 47]]
set_io_pin_constraint -region left:[edge_span 0.495 0.505] -pin_names clk
set_io_pin_constraint -region left:[edge_span 0.38 0.62] \
    -pin_names [ports_matching {rst_n feed_valid feed_sob cfg_* rsp_* reply_valid reply_ready scan_en test_mode scan_in*}]
set_io_pin_constraint -region right:[edge_span 0.02 0.45] -pin_names [ports_matching out_x*]
set_io_pin_constraint -region right:[edge_span 0.55 0.98] -pin_names [ports_matching out_y*]
set_io_pin_constraint -region right:[edge_span 0.45 0.55] \
    -pin_names [ports_matching {out_valid out_sob out_skip out_stuff out_reply scan_out*}]
place_pins -hor_layers M4 -ver_layers M5

# well taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master [base_cell TAPCELL] -endcap_master [base_cell TAPCELL] \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

report_design_area
save_stage floorplan
