# Hold slack of the routed layout

# Read the corners and the layout as the ECO stage does
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HOLD_COMPARE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow corner_parasitics.tcl]

# Extract each corner as the ECO stage does, or read one given file at every
# corner, as the stage did before it extracted by corner
set spef $::env(HOLD_COMPARE_SPEF)
if {$spef eq ""} {
    set spef [file join $::env(HOLD_COMPARE_FOLDER) layout.spef]
    puts "hold_compare: extracting $::env(HOLD_COMPARE_ODB) for corners $corners"
    write_corner_parasitics $spef $corners
    set read_parasitics {read_corner_parasitics $spef $corners}
} else {
    puts "hold_compare: reading $spef at corners $corners"
    set read_parasitics {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}

# Read the constraints behind the built tree between two readings of the parasitics
eval $read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eval $read_parasitics

# Write the slack of every early endpoint at each corner
set slacks [open [file join $::env(HOLD_COMPARE_FOLDER) flow_slack.tsv] w]
foreach corner $corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000]
    puts "hold_compare: $corner, [llength $ends] endpoints"
    foreach end $ends {
        puts $slacks [join [list $corner [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
}
close $slacks
