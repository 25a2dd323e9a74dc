# Metal-only ECO on spare cells

set start [clock seconds]
set report [open $::env(CHANGE_REPORT) w]
proc note {line} {
    puts "change: $line"
    puts $::report $line
    flush $::report
}

# Print worst and total negative slack of setup and hold at each corner
proc note_timing {label} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach {check side} {setup max hold min} {
            lappend figures [format "%s WNS %+.3f TNS %.3f" $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
        note [format "%-6s %-5s %s" $label $corner [join $figures ", "]]
    }
    note [format "%-6s limits slew %d, capacitance %d, fanout %d violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# Name of a database object without the escapes of its brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Middle of a pin or a cell, in database units
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Change a pin's net, also on a dont_touch cell, which keeps its dont_touch
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# Read every corner and the routed base
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHANGE_INPUT_ODB)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] corner_parasitics.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
note "input $::env(CHANGE_INPUT_ODB)"

# Time the base at each corner, as the flow's ECO stage does
set base_spef [file rootname $::env(CHANGE_OUTPUT_SPEF)]_base.spef
write_corner_parasitics $base_spef $corners
read_corner_parasitics $base_spef $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_parasitics $base_spef $corners
note_timing before


# Read the cone's netlist: port widths, and each gate's master and pins
set file [open $::env(CHANGE_CONE)]
set text [regsub -all {/\*.*?\*/|//[^\n]*} [read $file] ""]
close $file
if {[regexp {\massign\M} $text]} {
    error "change: $::env(CHANGE_CONE) has an assign, which no spare can carry"
}
set ports {}
foreach {-> direction range name} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    set width 1
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set width [expr {$high - $low + 1}]
    }
    dict set ports $name [list $direction $width]
}
set gates {}
foreach {-> master name body} [regexp -all -inline {\m(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]+)\s*\)} $body] {
        dict set pins $pin $net
    }
    dict set gates $name [list $master $pins]
}
if {[dict size $gates] == 0} {
    error "change: no gate in $::env(CHANGE_CONE)"
}
note "cone $::env(CHANGE_CONE): [dict size $gates] gates"

# Find the registers of the command handler by their names, bit by bit
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {^(u_cmd\.[^$]+)} [plain [$inst getName]] -> register]} continue
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $register -> register bit
    dict set registers $register $bit $inst
}

# Join each input port bit of the cone to the output of its register; the
# enable of the queue's clock gate comes from the gate's GATE pin
set gate_cells [lmap inst [$block getInsts] {
    if {![string match u_cmd.u_gate_queue.* [plain [$inst getName]]]} continue
    set inst
}]
if {[llength $gate_cells] != 1} {
    error "change: [llength $gate_cells] cells under u_cmd.u_gate_queue, where the clock gate is one"
}
set enable_pin [[lindex $gate_cells 0] findITerm GATE]
if {$enable_pin eq "NULL" || [$enable_pin getNet] eq "NULL"} {
    error "change: the clock gate of u_cmd.u_gate_queue has no GATE pin on a net"
}
set cone_nets {}
set sources {}
set register_bits {}
dict for {port shape} $ports {
    lassign $shape direction width
    if {$direction ne "input"} continue
    if {$port eq "queue_enable"} {
        set net [$enable_pin getNet]
        dict set cone_nets $port $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set sources $port [list [pin_point $iterm]]
            }
        }
        note "input $port: [$net getName], enable of [[lindex $gate_cells 0] getName]"
        continue
    }
    if {![dict exists $registers u_cmd.$port]} {
        error "change: no register u_cmd.$port for the cone's input $port"
    }
    set bits [dict get $registers u_cmd.$port]
    if {[dict size $bits] != $width} {
        error "change: u_cmd.$port has [dict size $bits] bits in the layout and $width in the cone"
    }
    dict for {bit inst} $bits {
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "change: register [$inst getName] has no Q pin on a net"
        }
        set name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
        dict set cone_nets $name [$output getNet]
        dict set sources $name [list [pin_point $output]]
        lappend register_bits $name
    }
    note "input $port: $width bits from u_cmd.$port"
}

# Sort the loads of each lost_reports output by what their forward cone reaches.
# A load that leads only to lost_reports D pins is the adder's and moves to the
# gated count; one that leads elsewhere (the read multiplexer, the scan chain)
# stays. A load that reaches both cannot be split by rewiring.
proc forward_ends {iterm} {
    set ends {}
    set seen {}
    set start [$iterm getInst]
    if {[[$start getMaster] isSequential] || [[$start getMaster] isBlock]} {
        return [list "[$start getName]/[[$iterm getMTerm] getName]"]
    }
    set queue [list $start]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                lappend ends "port [$bterm getName]"
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
                    lappend ends "[$next getName]/[[$load getMTerm] getName]"
                } else {
                    lappend queue $next
                }
            }
        }
    }
    return [lsort -unique $ends]
}

set count_inputs {}
dict for {bit inst} [dict get $registers u_cmd.lost_reports] {
    lappend count_inputs "[$inst getName]/D"
}
set moved {}
dict for {bit inst} [dict get $registers u_cmd.lost_reports] {
    set output [$inst findITerm Q]
    dict set moved "lost_kept\[$bit\]" {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set ends [forward_ends $load]
        set inside [llength [lmap end $ends {if {$end ni $count_inputs} continue; set end}]]
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[llength $ends] == 0} {
            error "change: load $pin of lost_reports\[$bit\] reaches no register, port or macro"
        } elseif {$inside == [llength $ends]} {
            dict lappend moved "lost_kept\[$bit\]" $load
            note "  lost_reports\[$bit\] load $pin moves: reaches [join $ends {, }]"
        } elseif {$inside == 0} {
            note "  lost_reports\[$bit\] load $pin stays: reaches [join $ends {, }]"
        } else {
            error "change: load $pin of lost_reports\[$bit\] reaches the count and [expr {[llength $ends] - $inside}] other pins"
        }
    }
    if {[llength [dict get $moved "lost_kept\[$bit\]"]] == 0} {
        error "change: no load of lost_reports\[$bit\] leads to the count's next state"
    }
}
dict set moved queue_gate [list $enable_pin]

# Check that the cone's outputs are exactly the nets that take over loads
set outputs {}
dict for {port shape} $ports {
    lassign $shape direction width
    if {$direction ne "output"} continue
    if {$width == 1} {
        lappend outputs $port
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend outputs "$port\[$bit\]"
        }
    }
}
if {[lsort $outputs] ne [lsort [dict keys $moved]]} {
    error "change: the cone's outputs ([join [lsort $outputs] {, }]) are not the nets that take over loads ([join [lsort [dict keys $moved]] {, }])"
}

# Points that each output of the cone must reach: the loads it takes over
dict for {name loads} $moved {
    dict set sources $name [lmap load $loads {pin_point $load}]
}

# Free spares by type: gates named by the spare pattern, tie cells, flops and
# clock gates aside, whose outputs are open
set free {}
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PATTERN) [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} continue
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
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# Relieve a register output that the cone's loads would take past its fanout
# limit: a spare buffer takes the cone's loads on it and the existing loads
# with the most setup slack, as many as bring the register's net back to the
# limit. Those loads are delayed by one buffer.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set buffer_type ""
foreach type [lsort [dict keys $free]] {
    if {[get_property [lindex [get_lib_cells $type] 0] is_buffer]} {
        set buffer_type $type
        break
    }
}
set leaving [concat {*}[dict values $moved]]
foreach name $register_bits {
    set net [dict get $cone_nets $name]
    set taps {}
    dict for {gate_name gate} $gates {
        dict for {pin pin_net} [lindex $gate 1] {
            if {$pin_net eq $name} {
                lappend taps [list $gate_name $pin]
            }
        }
    }
    set staying {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$iterm ni $leaving} {
            lappend staying $iterm
        }
    }
    set limit [expr {int([sta::max_fanout_check_limit [sta_pin $driver]])}]
    set fanout [expr {[llength $staying] + [llength [$net getBTerms]] + [llength $taps]}]
    if {$limit <= 0 || $fanout <= $limit} continue
    if {$buffer_type eq ""} {
        error "change: $name would drive $fanout loads against a limit of $limit, and no spare is a buffer"
    }
    set count [expr {[llength $staying] + [llength [$net getBTerms]] + 1 - $limit}]
    if {$count + [llength $taps] > $limit || $count > [llength $staying]} {
        error "change: $name would drive $fanout loads against a limit of $limit, more than one buffer can relieve"
    }
    set ranked [lsort -real -decreasing -index 1 [lmap iterm $staying {
        list $iterm [get_property [sta_pin $iterm] slack_max]
    }]]
    set relieved [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}]
    set relief "relief_[string map {[ _ ] {}} $name]"
    set buffer_master [[ord::get_db] findMaster $buffer_type]
    set buffer_pins {}
    foreach mterm [$buffer_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set buffer_pins [$mterm getName] [expr {[$mterm getIoType] eq "OUTPUT" ? $relief : $name}]
    }
    foreach tap $taps {
        lassign $tap gate_name pin
        dict set gates $gate_name [list [lindex [dict get $gates $gate_name] 0] \
            [dict replace [lindex [dict get $gates $gate_name] 1] $pin $relief]]
    }
    dict set gates $relief [list $buffer_type $buffer_pins]
    dict set moved $relief $relieved
    dict set sources $relief [lmap load $relieved {pin_point $load}]
    note "relief $name: $fanout loads against a limit of $limit, so $buffer_type takes [llength $taps] cone loads and\
        [join [lmap load $relieved {string cat [[$load getInst] getName]/[[$load getMTerm] getName]}] {, }]"
}

set needed {}
dict for {name gate} $gates {
    dict incr needed [lindex $gate 0]
}
dict for {master count} $needed {
    set have [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
    if {$have < $count} {
        error "change: the cone needs $count $master and the layout has $have free spares of it"
    }
    note "spares $master: $count of $have free"
}

# Map each gate onto the free spare of its type that lies nearest to the pins
# that the gate connects: the registers that drive its inputs, the loads that
# its output takes over and the spares already chosen for the gates it shares
# a net with. Gates with more known pins go first, and later rounds move each
# gate again, with all its neighbours placed, until none moves.
proc known_points {name} {
    set points {}
    lassign [dict get $::gates $name] master pins
    dict for {pin net} $pins {
        if {[dict exists $::sources $net]} {
            lappend points {*}[dict get $::sources $net]
        }
        dict for {other gate} $::gates {
            if {$other eq $name || ![dict exists $::placed $other]} continue
            if {$net in [dict values [lindex $gate 1]]} {
                lappend points [cell_point [dict get $::placed $other]]
            }
        }
    }
    return $points
}

proc distance {inst points} {
    lassign [cell_point $inst] x y
    set sum 0
    foreach point $points {
        lassign $point px py
        incr sum [expr {abs($x - $px) + abs($y - $py)}]
    }
    return $sum
}

proc nearest_spare {name} {
    set points [known_points $name]
    set master [lindex [dict get $::gates $name] 0]
    set best ""
    set best_cost ""
    foreach inst [dict get $::free $master] {
        if {[dict exists $::taken $inst] && [dict get $::taken $inst] ne $name} continue
        set cost [distance $inst $points]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    return [list $best $best_cost]
}

set placed {}
set taken {}
while {[dict size $placed] < [dict size $gates]} {
    set next ""
    set most -1
    foreach name [lsort [dict keys $gates]] {
        if {[dict exists $placed $name]} continue
        set count [llength [known_points $name]]
        if {$count > $most} {
            set next $name
            set most $count
        }
    }
    lassign [nearest_spare $next] inst cost
    dict set placed $next $inst
    dict set taken $inst $next
}
for {set round 0} {$round < 4} {incr round} {
    set changes 0
    foreach name [lsort [dict keys $gates]] {
        set current [dict get $placed $name]
        lassign [nearest_spare $name] inst cost
        if {$inst ne $current && $cost < [distance $current [known_points $name]]} {
            dict unset taken $current
            dict set placed $name $inst
            dict set taken $inst $name
            incr changes
        }
    }
    if {$changes == 0} break
}

# Rewire: new nets for the cone's own and output nets, the spares' inputs off
# their ties and onto the cone, then the moved loads onto the cone's outputs.
# The rerouting is opened first, so that the router follows every edit.
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

global_route -start_incremental
set touched {}
foreach name [dict keys $cone_nets] {
    touch [dict get $cone_nets $name]
}
dict for {name gate} $gates {
    dict for {pin net} [lindex $gate 1] {
        if {[dict exists $cone_nets $net]} continue
        if {![regexp {^[\w\[\]]+$} $net] || [regexp {^\d} $net]} {
            error "change: gate $name has a pin on $net, which is neither a port nor a wire of the cone"
        }
        if {[regexp {^_(\d+)_$} $net -> number]} {
            set new_name "u_cmd.eco_n$number"
        } else {
            set new_name "u_cmd.eco_[string map {[ _ ] {}} $net]"
        }
        if {[$block findNet $new_name] ne "NULL"} {
            error "change: net $new_name is already in the layout"
        }
        dict set cone_nets $net [odb::dbNet_create $block $new_name]
        touch [dict get $cone_nets $net]
    }
}
dict for {name gate} $gates {
    lassign $gate master pins
    set inst [dict get $placed $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            touch [$iterm getNet]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin]} {
            error "change: pin $pin of $master is not connected in gate $name of the cone"
        }
        rewire $iterm [dict get $cone_nets [dict get $pins $pin]]
    }
    note [format "gate %-24s %-16s on %s at %s" $name $master [$inst getName] [$inst getLocation]]
}
dict for {name loads} $moved {
    set net [dict get $cone_nets $name]
    foreach load $loads {
        touch [$load getNet]
        rewire $load $net
    }
    note "output $name: [$net getName] takes [llength $loads] loads"
}

# Take the wires off every touched net and route them again, on the base's
# signal layers. DETAILED_ROUTE_ARGS must keep the router from adding cells.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets rewired [dict size $touched]"
set drc_report [file normalize $::env(CHANGE_DRC_REPORT)]
global_route -end_incremental
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1 {*}$route_args

# Count the violations that the router left, and the antenna violations
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set text [read $file]
    close $file
    set violations [regexp -all {violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "change: cannot read the router's report $drc_report"
    }
}
set antennas [check_antennas]
note "router violations $violations, antenna violations $antennas"

if {$violations > 0 || $antennas > 0} {
    close $report
    error "change: the routing is not clean ($violations router violations, $antennas antenna violations)"
}

# Write the layout, then extract it and time it at each corner
write_db $::env(CHANGE_OUTPUT_ODB)
write_def $::env(CHANGE_OUTPUT_DEF)
note "output $::env(CHANGE_OUTPUT_ODB) and its DEF"
write_corner_parasitics $::env(CHANGE_OUTPUT_SPEF) $corners
read_corner_parasitics $::env(CHANGE_OUTPUT_SPEF) $corners
note_timing after

# Report the slack where the cone ends: the count's D pins and the queue gate's enable
set ends [lmap inst [dict values [dict get $registers u_cmd.lost_reports]] {$inst findITerm D}]
foreach iterm [concat $ends [list $enable_pin]] {
    set pin [sta_pin $iterm]
    note [format "end    %-40s setup %+.3f ns, hold %+.3f ns" [plain [get_full_name $pin]] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
note [format "run time %d s" [expr {[clock seconds] - $start}]]
close $report
