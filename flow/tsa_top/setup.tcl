# Partition timing views, one file a corner. From the clock tree on, the SDC runs timing while it is
# read, which is before this file, and the partitions enter that timing graph as black boxes: every
# check at their pins was lost. The graph is then rebuilt and the SDC read again.
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(BLOCK_VIEW_DIR)/tsa_band_$corner.lib
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    sta::network_changed
    read_constraints
}

# The partition views have no slew limit on their pins, and their setup and hold checks are scalars
# that ignore the input slew. The design limit keeps the partition inputs near the slews that their
# budgets were timed with, and makes repair buffer the long nets to them.
set_max_transition 150 [current_design]

# signals on M2 to M7, clocks on M4 to M7; the reserved M7 tracks are obstructions
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
