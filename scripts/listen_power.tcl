# Listening power on the routed layout

proc fail {cause} {
    puts "listen_power: FAIL ($cause)"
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

set out_dir [setting OUT_DIR]
set scope [setting VCD_SCOPE]
file mkdir $out_dir

# Read the layout and the corner's libraries
foreach lef [setting LEF_FILES] {
    read_lef [require_file $lef]
}
read_def [require_file [setting DEF_FILE]]
foreach lib [setting LIB_FILES] {
    read_liberty [require_file $lib]
}
set block [ord::get_db_block]
puts "listen_power: [llength [$block getInsts]] instances in [setting DEF_FILE]"

# Read the constraints of func mode, as on a layout with its clock tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [require_file [setting SDC_FILE]]
set_propagated_clock [all_clocks]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "[llength $clocks] clocks in [setting SDC_FILE], expected clk alone"
}
set period_ns [get_property [lindex $clocks 0] period]
puts "listen_power: clock [get_name [lindex $clocks 0]] of $period_ns ns, scan_en held at 0"

# Read the parasitics. A driver without them must have no load, as the SRAM
# write ports' read data have none.
set spef [require_file [setting SPEF_FILE]]
read_spef $spef
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report for $spef"
}
set loaded {}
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
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers without parasitics in $spef, first [lindex $loaded 0]"
}
puts "listen_power: $spef read, $unannotated drivers without parasitics, none of them loaded"

# Read the window's activity. The reader's own account of each pin goes to a
# file, because only there does the clock's activity in the VCD show. The power
# engine gives an ungated clock pin the clock's activity from the SDC instead.
set vcd [require_file [setting VCD_FILE]]
sta::set_debug read_vcd 1
sta::redirect_file_begin $out_dir/read_vcd.txt
read_vcd -scope $scope $vcd
sta::redirect_file_end
sta::set_debug read_vcd 0
set vcd_pins 0
set from_vcd [dict create]
set clock_line {0 0 0}
set handle [open $out_dir/read_vcd.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^read_vcd: (\S+) transitions (\S+) activity (\S+) duty (\S+)$} $line -> name transitions density duty]} {
        dict set from_vcd $name $density
        if {$name eq "clk"} {
            set clock_line [list $transitions $density $duty]
        }
    } elseif {[string match {\[WARNING STA-*\] *} $line]} {
        puts "listen_power: $line"
    } elseif {![regexp {^Annotated (\d+) pin activities\.$} $line -> vcd_pins]} {
        close $handle
        fail "unexpected line in the VCD reader's account: $line"
    }
}
close $handle

# Count the leaf pins that the VCD annotated, and the origin of the activity that the engine uses
set pins 0
set annotated 0
set origins [dict create]
set missing {}
set other_origins {}
set differing {}
set no_liberty {}
foreach inst [sta::network_leaf_instances] {
    set has_liberty [expr {[$inst liberty_cell] ne "NULL"}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {!$has_liberty} {
            lappend no_liberty [get_full_name $inst]
            break
        }
        incr pins
        set name [get_full_name $pin]
        lassign [get_property $pin activity] used_density used_duty origin
        dict incr origins $origin
        if {$origin ne "vcd"} {
            lappend other_origins "$name $origin"
        }
        if {![dict exists $from_vcd $name]} {
            lappend missing $name
            continue
        }
        incr annotated

        # Note where the engine's activity, such as a clock's from the SDC, differs from the VCD
        set density [dict get $from_vcd $name]
        if {abs($used_density - $density) > 1e-3 * max(abs($density), 1.0)} {
            lappend differing "$name $origin $used_density $density"
        }
    }
}
if {[llength $no_liberty]} {
    fail "[llength $no_liberty] instances with connected pins have no Liberty cell, first [lindex $no_liberty 0]"
}
if {$pins == 0} {
    fail "no connected leaf pins"
}
write_text $out_dir/unannotated.txt [join [concat $missing {""}] "\n"]
write_text $out_dir/origins.txt [join [concat $other_origins {""}] "\n"]
write_text $out_dir/differing.txt [join [concat $differing {""}] "\n"]

# Take the clock port as the VCD reader saw it, all zero where the VCD lacks it
lassign $clock_line transitions density duty
set rises [expr {$density * $period_ns * 1e-9 / 2.0}]

set summary [list \
    "period_ns $period_ns" \
    "vcd $vcd" \
    "scope $scope" \
    "vcd_pins $vcd_pins" \
    "pins $pins" \
    "annotated $annotated" \
    "origins $origins" \
    "differing [llength $differing]" \
    "clock_transitions $transitions" \
    "clock_density $density" \
    "clock_duty $duty" \
    [format "clock_rises_per_period %.6f" $rises]]
write_text $out_dir/activity.txt [join [concat $summary {""}] "\n"]
puts [join [lmap line $summary {string cat "listen_power: " $line}] "\n"]

# Write the power by group, then by instance
sta::with_output_to_variable power_report {report_power -digits 6}
write_text $out_dir/power.rpt $power_report
puts -nonewline $power_report

set table [open $out_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
set rows 0
foreach inst [sta::network_leaf_instances] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $values] != 4} {
        fail "no power for [get_full_name $inst]"
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] "\t"]
    incr rows
}
close $table
puts "listen_power: $rows instances in $out_dir/instances.tsv"
puts "listen_power: done"
