# Free spare cell types

read_db $::env(ODB_FILE)

# Count the spare gates whose outputs are open. Spare flops and clock gates are
# left out, because using one changes the scan chains or the clock tree, and
# so are the spares' tie cells, which have no input.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(SPARE_PATTERN) [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    set open 1
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set open 0
        }
    }
    if {$open && $inputs > 0} {
        dict incr counts [$master getName]
    }
}
if {[dict size $counts] == 0} {
    error "spare_types: no free logic spare named $::env(SPARE_PATTERN) in $::env(ODB_FILE)"
}

# Write one type and its count to a line
set file [open $::env(SPARE_TYPES) w]
foreach type [lsort [dict keys $counts]] {
    puts $file "$type [dict get $counts $type]"
    puts "spare_types: $type [dict get $counts $type]"
}
close $file
