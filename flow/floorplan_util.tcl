# rxfe floorplan procedures

# Place the one macro of a master inside a wrapper instance, and fix it
proc place_sram {wrapper master x y orient} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "^\\\\?${wrapper}\\\\?\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "place_sram: [llength $found] instances of $master in $wrapper"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "place_sram: [$inst getName] at $x $y $orient"
}

# List the port names that match some patterns; each pattern must match
proc pin_group {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "pin_group: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
