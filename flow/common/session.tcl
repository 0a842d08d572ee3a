source $::env(FLOW_DIR)/common/platform.tcl

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
    read_lef [tech_lef]
    foreach lef [concat [cell_lefs $::env(VT_LIST)] [macro_lefs]] {
        read_lef $lef
    }
}

# the SRAM views are typical only, so both corners read the same file
proc read_timing_libs {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach lib [concat [cell_libs SS $::env(VT_LIST)] [macro_libs]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [cell_libs FF $::env(VT_LIST)] [macro_libs]] {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)

    # scan_en and test_mode stay free in the flow, so that shift paths get hold repair too. Their setup
    # belongs to the shift clock, which sign-off times, so the flow does not time it at the core clock.
    foreach port $::env(FREE_PORTS) {
        unset_case_analysis [get_ports $port]
        set_false_path -setup -from [get_ports $port]
    }
}

# settings of every session once the design is linked
proc design_settings {} {
    global platform_dir
    set_dont_use $::env(DONT_USE_CELLS)
    source $platform_dir/setRC.tcl
    read_constraints
}

proc open_stage {name} {
    global stage_dir
    read_timing_libs
    read_db $stage_dir/$name.odb
    design_settings
    source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb.tmp
    file rename -force $stage_dir/$name.odb.tmp $stage_dir/$name.odb
}
