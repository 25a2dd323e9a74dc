# Fill turned into grounded metal

if {[info exists ::env(FILL_INPUT_ODB)]} {
    read_db $::env(FILL_INPUT_ODB)
} else {
    foreach lef $::env(FILL_LEFS) { read_lef $lef }
    read_def $::env(FILL_INPUT_DEF)
}
set block [ord::get_db_block]

set ground [$block findNet $::env(FILL_GROUND_NET)]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    puts "fill_ground: FAIL (no ground net $::env(FILL_GROUND_NET))"
    exit 1
}
set fills [$block getFills]
if {[llength $fills] == 0} {
    puts "fill_ground: FAIL (the layout carries no fill)"
    exit 1
}

# Move every fill shape onto one special wire of the ground net. The extractor
# counts ground metal beside a wire only where the shape is longer along the
# layer's routing direction than across it, so a square or a shape turned
# across is cut into strips along that direction first. Strip edges lie on a
# 10-unit grid, so that each strip has an even width and DEF writes it as a
# path in that direction.
proc cut {low high count index} {
    return [expr {$low + 10 * round(($high - $low) * $index / (10.0 * $count))}]
}

set wire [odb::dbSWire_create $ground ROUTED]
set shapes [dict create]
set strips 0
foreach fill $fills {
    set layer [$fill getTechLayer]
    set rect [$fill getRect]
    set x1 [$rect xMin]
    set y1 [$rect yMin]
    set x2 [$rect xMax]
    set y2 [$rect yMax]
    if {[$layer getDirection] eq "VERTICAL"} {
        set along [expr {$y2 - $y1}]
        set across [expr {$x2 - $x1}]
    } else {
        set along [expr {$x2 - $x1}]
        set across [expr {$y2 - $y1}]
    }
    set count [expr {$along > $across ? 1 : $across / $along + 1}]
    for {set i 0} {$i < $count} {incr i} {
        if {[$layer getDirection] eq "VERTICAL"} {
            odb::dbSBox_create $wire $layer [cut $x1 $x2 $count $i] $y1 [cut $x1 $x2 $count [expr {$i + 1}]] $y2 STRIPE
        } else {
            odb::dbSBox_create $wire $layer $x1 [cut $y1 $y2 $count $i] $x2 [cut $y1 $y2 $count [expr {$i + 1}]] STRIPE
        }
    }
    incr strips $count
    dict incr shapes [$layer getName]
    odb::dbFill_destroy $fill
}
foreach layer [lsort [dict keys $shapes]] {
    puts [format "fill_ground: %-10s %8d shapes on %s" $layer [dict get $shapes $layer] [$ground getName]]
}
if {[llength [$block getFills]] != 0} {
    puts "fill_ground: FAIL ([llength [$block getFills]] fill shapes left)"
    exit 1
}

write_def $::env(FILL_OUTPUT_DEF)
if {[info exists ::env(FILL_OUTPUT_ODB)]} {
    write_db $::env(FILL_OUTPUT_ODB)
}
puts "fill_ground: [llength $fills] shapes as $strips boxes, wrote $::env(FILL_OUTPUT_DEF)"
