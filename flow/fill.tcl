# Metal fill of the final layout

read_db $::env(FILL_INPUT_ODB)
set block [ord::get_db_block]

# Refuse a layout that already carries fill
set existing [llength [$block getFills]]
if {$existing > 0} {
    puts "fill: FAIL (the input already carries $existing fill shapes)"
    exit 1
}

# Fill inside the outline with the platform's rules
density_fill -rules $::env(FILL_RULES)

# Report the shapes added, layer by layer
set dbu [$block getDbUnitsPerMicron]
set shapes [dict create]
set areas [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr shapes $layer
    if {![dict exists $areas $layer]} { dict set areas $layer 0.0 }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}
if {[dict size $shapes] == 0} {
    puts "fill: FAIL (density_fill added no shape)"
    exit 1
}
foreach layer [lsort [dict keys $shapes]] {
    puts [format "fill: %-10s %8d shapes %12.1f um2" $layer [dict get $shapes $layer] [dict get $areas $layer]]
}

write_db $::env(FILL_OUTPUT_ODB)
write_def $::env(FILL_OUTPUT_DEF)
puts "fill: wrote $::env(FILL_OUTPUT_ODB) and $::env(FILL_OUTPUT_DEF)"
