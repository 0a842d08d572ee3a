# The output registers are held to the span between the table pairs at the east edge during global
# placement. Left free, they sat 59 to 86 um from their pins (run B27), and the wire to the pins took
# most of what the output budget leaves inside the partition.
proc before_global_placement {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [dbu $::env(MACRO_HALO)]
    set east_tables {}
    set west_edge [$core xMax]
    foreach table [instances_of fakeram7_256x32] {
        set box [$table getBBox]
        if {[$box xMax] > [$core xMax] - [dbu $::env(OUTPUT_REGION_REACH)]} {
            lappend east_tables $box
            set west_edge [expr {min($west_edge, [$box xMin])}]
        }
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set south [$core yMin]
    set north [$core yMax]
    foreach box $east_tables {
        if {[$box yMax] < $middle} {
            set south [expr {max($south, [$box yMax] + $halo)}]
        } else {
            set north [expr {min($north, [$box yMin] - $halo)}]
        }
    }
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match u_output.out_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend registers $inst
        }
    }
    if {[llength $east_tables] != 4 || [llength $registers] == 0} {
        error "output region: found [llength $east_tables] east tables and [llength $registers] output registers"
    }
    set region [odb::dbRegion_create $block output_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west_edge $south [$core xMax] $north
    set group [odb::dbGroup_create $region output_registers]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "output region: %d registers in x %.3f to %.3f um, y %.3f to %.3f um" [llength $registers] \
        [microns $west_edge] [microns [$core xMax]] [microns $south] [microns $north]]
}

# Port buffers go in after global placement, so that they stay at their pins. Placed with the logic,
# the rst_n buffer went 85 um into the core, and the BUFx2 that the SDC puts on the port drove the wire.
# The scan inputs drive nothing yet, so their buffers come with the chains.
proc after_global_placement {} {
    set block [ord::get_db_block]
    odb::dbGroup_destroy [$block findGroup output_registers]
    odb::dbRegion_destroy [$block findRegion output_registers]
    buffer_ports -buffer_cell [base_cell BUFx4]
    stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_COLUMN) scan_in scan_out
}
