# Parasitics of each corner

# Cut resistances of the technology LEF, by layer
proc lef_cut_resistances {lef} {
    set resistances {}
    set layer ""
    set cut 0
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {[regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
            set layer ""
        }
    }
    close $file
    if {[dict size $resistances] == 0} {
        error "corner parasitics: no cut layer with a resistance in $lef"
    }
    return $resistances
}

# Extract the layout into $spef, and write a copy for each corner with the
# capacitance scaled by that corner's entry in CORNER_CAP_SCALES. The cuts
# get the technology LEF's resistance first: the platform's RC script sets
# them to a tenth of it for estimates, and the database keeps that value.
proc write_corner_parasitics {spef corners} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "corner parasitics: cut layer $name of $::env(TECH_LEF) is not in the database"
        }
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef

    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> unit_value unit_name]} {
        error "corner parasitics: no C_UNIT line in $spef"
    }
    foreach corner $corners {
        if {![dict exists $::env(CORNER_CAP_SCALES) $corner]} {
            error "corner parasitics: CORNER_CAP_SCALES gives no scale for corner $corner"
        }
        set value [expr {$unit_value * [dict get $::env(CORNER_CAP_SCALES) $corner]}]
        regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [format %g $value] $unit_name" scaled
        set file [open [corner_spef $spef $corner] w]
        puts -nonewline $file $scaled
        close $file
    }
}

proc corner_spef {spef corner} {
    return [file rootname $spef]_$corner.spef
}

# Read each corner's copy for that corner
proc read_corner_parasitics {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}
