# ECO on the routed layout

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set report [open $::env(ECO_REPORT) w]
proc note {line} {
    puts "eco: $line"
    puts $::report $line
    flush $::report
}

# Print worst and total negative slack at each corner and the limit violations,
# and return the worst setup and hold slack over the corners and the violation count
proc note_timing {label} {
    set worst_of {setup 1.0 hold 1.0}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            lappend figures [format "%s WNS %+.3f TNS %.3f" $check $worst $total]
            dict set worst_of $check [expr {min([dict get $worst_of $check], $worst)}]
        }
        note [format "%-7s %-5s %s" $label $corner [join $figures ", "]]
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    note [format "%-7s limits slew %d, capacitance %d, fanout %d violations" $label $slew $cap $fanout]
    dict set worst_of limits [expr {$slew + $cap + $fanout}]
    return $worst_of
}

# Record every cell's master and place, and every signal net's pins
proc layout_state {} {
    set cells {}
    set nets {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

# Pass the routed layout and its extraction on unchanged, and end the run
proc pass_on {} {
    note "cells added 0, removed 0, resized 0, moved 0"
    note "nets rerouted 0"
    note "no change: the routed layout and its extraction are passed on as they were read"
    file copy -force $::env(ECO_INPUT_ODB) $::env(ECO_OUTPUT_ODB)
    file copy -force $::input_spef $::env(ECO_OUTPUT_SPEF)
    note_timing after
    note [format "run time %d s" [expr {[clock seconds] - $::start}]]
    close $::report
    exit
}

set start [clock seconds]
set margin_setup [env_or SETUP_SLACK_MARGIN 0]
set margin_hold [env_or HOLD_SLACK_MARGIN 0]
set margin_slew [env_or SLEW_MARGIN 0]
set margin_cap [env_or CAP_MARGIN 0]

# Read every corner of sign-off and the routed layout
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] corner_parasitics.tcl]

# Extract the routed layout for each corner, then read the constraints behind
# the built tree. The flow's own extraction is not used: it is one nominal file
# for every corner, with the cuts at the platform's estimate, and it read hold
# at the SRAM inputs up to 90 ps better than sign-off at the fast corner. The
# parasitics are read again after the constraints, because a port load set
# after them is otherwise timed wrongly.
set input_spef [file rootname $::env(ECO_OUTPUT_SPEF)]_input.spef
write_corner_parasitics $input_spef $corners
read_corner_parasitics $input_spef $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_parasitics $input_spef $corners

note "input $::env(ECO_INPUT_ODB)"
note "parasitics $input_spef, capacitance scaled by corner ($::env(CORNER_CAP_SCALES))"
note [format "margins setup %.3f ns, hold %.3f ns, slew %s%%, capacitance %s%%" \
    $margin_setup $margin_hold $margin_slew $margin_cap]
set before [note_timing before]

# Repair only what misses the flow's margins, each to its margin, and leave a
# layout that meets them as it is. Hold is held to its margin here too, since
# these parasitics read hold at the fast corner within about 10 ps of sign-off.
set repairs {}
if {[dict get $before limits] > 0} {
    lappend repairs design
}
if {[dict get $before setup] < $margin_setup} {
    lappend repairs setup
}
if {[dict get $before hold] < $margin_hold} {
    lappend repairs hold
}
if {[llength $repairs] == 0} {
    note "repairs none: setup, hold and the limits meet the margins at every corner"
    pass_on
}
note "repairs [join $repairs {, }]"

# Take out the fillers, so that new and resized cells find room
remove_fillers
lassign [layout_state] cells_before nets_before
global_route -start_incremental

# Repair limits, then setup, then hold at every corner
if {"design" in $repairs} {
    repair_design -slew_margin $margin_slew -cap_margin $margin_cap
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $margin_setup -repair_tns [env_or TNS_END_PERCENT 100]
}
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $margin_hold
}

# Find the cells that the repairs added, resized or moved
set block [ord::get_db_block]
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[lrange [dict get $cells_before $name] 1 end] ne [list {*}[$inst getLocation] \
        [$inst getOrient]]} {
        lappend moved $inst
    }
}
set removed [llength [lmap name [dict keys $cells_before] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
}]]
set changed [concat $added $resized $moved]
set changed_names [dict create {*}[concat {*}[lmap inst $changed {list [$inst getName] 1}]]]

if {[llength $changed] == 0 && $removed == 0} {
    note "the repairs changed no cell, so the misses above remain"
    pass_on
}

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set nets_after [lindex [layout_state] 1]
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

note [format "cells added %d, removed %d, resized %d, moved %d" \
    [llength $added] $removed [llength $resized] [llength $moved]]
note [format "nets rerouted %d" [dict size $touched]]
foreach inst $added {
    note "  added   [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst $resized {
    note "  resized [$inst getName] ([lindex [dict get $cells_before [$inst getName]] 0] to [[$inst getMaster] getName])"
}
foreach inst $moved {
    note "  moved   [$inst getName] ([[$inst getMaster] getName])"
}

# Route the touched nets again, globally and in detail
set drc_report [file normalize $::env(ECO_DRC_REPORT)]
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1

# Cure antenna violations of the new wires
set rounds 0
while {[check_antennas] && $rounds < [env_or MAX_REPAIR_ANTENNAS_ITER_DRT 3]} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}

# Count the violations that the router left
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set text [read $file]
    close $file
    set violations [regexp -all {violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "eco: cannot read the router's report $drc_report"
    }
}
note "router violations $violations, antenna repair rounds $rounds"

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extract the new layout and time it at each corner
write_corner_parasitics $::env(ECO_OUTPUT_SPEF) $corners
read_corner_parasitics $::env(ECO_OUTPUT_SPEF) $corners
note_timing after

write_db $::env(ECO_OUTPUT_ODB)
note "output $::env(ECO_OUTPUT_ODB)"
note [format "run time %d s" [expr {[clock seconds] - $start}]]
close $report
