# Workload power at one corner

proc fail {cause} {
    puts "corner_power: FAIL ($cause)"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return $path
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

set corner [setting CORNER]
set out_dir [setting OUT_DIR]
file mkdir $out_dir

# Read the layout and the corner's libraries
foreach lef [setting LEF_FILES] {
    read_lef [require_file $lef]
}
read_def [require_file [setting DEF_FILE]]
foreach lib [setting LIB_FILES] {
    puts "corner_power: $corner reads [file tail $lib]"
    read_liberty [require_file $lib]
}

# Read the SRAM views from copies whose read data follow the clock by a
# combinational arc. The power engine carries activity only through such arcs,
# so behind a clock-edge arc the read data's loads would keep none of the
# workload's activity. The arcs' tables, and every power table, stay as they are.
foreach lib [setting MACRO_LIB_FILES] {
    set handle [open [require_file $lib]]
    set text [read $handle]
    close $handle
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$arcs == 0} {
        fail "no clock-edge arc in $lib"
    }
    set copy $out_dir/[file tail $lib]
    write_text $copy $text
    puts "corner_power: $corner reads [file tail $lib] with $arcs read arcs made combinational"
    read_liberty $copy
}
set block [ord::get_db_block]
puts "corner_power: [llength [$block getInsts]] instances in [setting DEF_FILE]"

# Read the corner's parasitics. A driver without them must have no load.
set spef [require_file [setting SPEF_FILE]]
read_spef $spef
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report for $spef"
}
set loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set split [string last "/" $name]
    if {$split < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        fail "cannot find the driver $name in the layout"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
    }
}
if {$loaded} {
    fail "$loaded loaded drivers without parasitics in $spef"
}
puts "corner_power: $spef read, $unannotated drivers without parasitics, none of them loaded"

# Set the port drivers and loads, and no clock. A clock would give every gated
# register the ungated clock's activity, so the workload's own activity is kept
# on every pin instead, as sign-off's power check keeps it.
source [require_file [setting PORTS_SDC]]

# Read the workload's activity: density in transitions a second, and duty, by pin.
# Names have their escapes removed and '.' between instance and pin.
set activity_file [require_file [setting ACTIVITY_FILE]]
set activity [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    } elseif {[string match "foreach *" $line]} {
        break
    } else {
        close $handle
        fail "unexpected line in $activity_file: [string range $line 0 80]"
    }
}
close $handle
if {[dict size $activity] == 0} {
    fail "no activity in $activity_file"
}

# Put it on every pin and input port that it names
set time_unit [sta::time_ui_sta 1.0]
set applied 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
        incr applied
    }
}
foreach port [all_inputs] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
        incr applied
    }
}
puts "corner_power: activity of [dict size $activity] pins and ports read from $activity_file, $applied set"

# Every connected pin with a Liberty cell must take the workload's activity
set pins 0
set others {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin ne "user"} {
            lappend others "[get_full_name $pin] ($origin)"
        }
    }
}
if {[llength $others]} {
    fail "[llength $others] of $pins pins without the workload's activity, first [lindex $others 0]"
}
puts "corner_power: $pins pins, every one with the workload's activity"

# Write the power by group, then by instance
sta::with_output_to_variable power_report {report_power -digits 6}
write_text $out_dir/power.rpt $power_report
puts -nonewline $power_report

set table [open $out_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
set sums {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $values] != 4} {
        fail "no power for [get_full_name $inst]"
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] "\t"]
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
close $table

# Write the corner's figures in mW
lassign $sums internal switching leakage total
set figures [format "corner %s\ninternal_mw %.6f\nswitching_mw %.6f\nleakage_mw %.6f\ntotal_mw %.6f\n" \
    $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
foreach lib [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] {
    append figures "library [file normalize $lib]\n"
}
write_text $out_dir/figures.txt $figures
puts [format "corner_power: %s total %.3f mW, leakage %.4f mW" $corner [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
puts "corner_power: done"
