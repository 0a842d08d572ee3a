proc before_global_placement {} {
}

# Port buffers go in after global placement, so that they stay at their pins. Placed with the logic,
# the rst_n buffer went 85 um into the core, and the BUFx2 that the SDC puts on the port drove the wire.
# The scan inputs drive nothing yet, so their buffers come with the chains.
proc after_global_placement {} {
    buffer_ports -buffer_cell [base_cell BUFx4]
    stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_COLUMN) scan_in scan_out
}
