read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out [format "die die %.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# outlines by kind: partitions under their own names, SRAMs, crossing buffers, other cells by unit
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] in $::env(BLOCKS)} {
        set kind partition
        set label $name
    } elseif {[$master isBlock]} {
        set kind sram
        set label [$master getName]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    } elseif {[string match crossing_buffer* $name]} {
        set kind crossing
        set label [$master getName]
    } else {
        set kind cell
        set label [lindex [split $name .] 0]
        if {$label eq $name} { set label top }
    }
    dict incr counts $kind
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $label \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $out
puts "picture: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }] from $::env(PICTURE_DB)"
