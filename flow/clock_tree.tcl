# Clock trunk from the floorplan's groups

# The flow sources this file inside a procedure, so the settings that the
# procedures below read are declared global
global units tap_sinks tap_span tap_least tap_cell tap_sizes tap_nets \
    pad_cell pad_delay pad_rounds routing_setup trunk_nets bank_gates

# Cells of the trunk, taps, SRAM drivers and balancing pads; taps start at
# the first size and step down while they are early
set trunk_cell sg13g2_buf_16
set tap_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set tap_cell [lindex $tap_sizes 0]
set sram_cell sg13g2_buf_4
set pad_cell sg13g2_buf_2
set pad_delay 0.1
set pad_rounds 12

# Taps: up to 256 registers within 450 um, and a cut leaves 24 at least on
# each side, so that a few far registers do not make taps of their own
set tap_sinks 256
set tap_span 450.0
set tap_least 24

# Groups along the data flow, by the instance at the head of each name
set groups {
    delay_line {u_delay u_delay_ram}
    filter     {u_iq_filter u_derotator}
    fft        {u_fft u_fft_bank0 u_fft_bank1}
    equalizer  {u_equalizer}
    store      {u_chan_ram u_reorder u_reorder_ram}
    command    {u_cmd}
}

# Branches of the trunk from the clock pin, each to one side of the core
set branches {
    west  {delay_line filter}
    south {fft}
    east  {equalizer store}
    north {command}
}

set block [ord::get_db_block]
set units [expr {double([[$block getTech] getDbUnitsPerMicron])}]

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {$x / $::units}] [expr {$y / $::units}]
}

proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Cut a set of sinks in two across its longer side, where the two parts
# spread least, until each part fits one tap
proc split_sinks {pins} {
    set placed [lmap pin $pins { concat [location $pin] [list $pin] }]
    set xs [lsort -real [lmap item $placed { lindex $item 0 }]]
    set ys [lsort -real [lmap item $placed { lindex $item 1 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set count [llength $pins]
    if {$count < 2 * $::tap_least || ($count <= $::tap_sinks && max($width, $height) <= $::tap_span)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $placed]

    # Take the cut with the least sum of squared distances from each part's mean
    set sum 0.0
    set squares 0.0
    set prefix {}
    foreach item $sorted {
        set value [lindex $item $axis]
        set sum [expr {$sum + $value}]
        set squares [expr {$squares + $value * $value}]
        lappend prefix [list $sum $squares]
    }
    set best_cut $::tap_least
    set best_spread ""
    for {set cut $::tap_least} {$cut <= $count - $::tap_least} {incr cut} {
        lassign [lindex $prefix [expr {$cut - 1}]] left_sum left_squares
        set right_sum [expr {$sum - $left_sum}]
        set right_squares [expr {$squares - $left_squares}]
        set spread [expr {$left_squares - $left_sum * $left_sum / $cut \
            + $right_squares - $right_sum * $right_sum / ($count - $cut)}]
        if {$best_spread eq "" || $spread < $best_spread} {
            set best_spread $spread
            set best_cut $cut
        }
    }
    set sorted [lmap item $sorted { lindex $item 2 }]
    concat [split_sinks [lrange $sorted 0 [expr {$best_cut - 1}]]] [split_sinks [lrange $sorted $best_cut end]]
}

# Insert a buffer that drives the given pins from the given place; only the
# taps drive more than the fanout limit until the tree builder splits them
proc drive {cell name pins place {limit 8}} {
    if {[llength $pins] > $limit} {
        error "clock_tree: $name would drive [llength $pins] pins, over its limit of $limit"
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $place \
        -buffer_name $name -net_name $name]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    list [get_pins -of_objects $buffer -filter "direction == input"] [get_full_name $net]
}

# Drive the given pins through one buffer, or through a level of buffers over
# parts of at most eight pins cut along the longer side where there are more;
# returns the input pin and every net made
proc drive_levels {cell name pins place} {
    if {[llength $pins] <= 8} {
        lassign [drive $cell $name $pins $place] input net
        return [list $input [list $net]]
    }
    set placed [lmap pin $pins { concat [location $pin] [list $pin] }]
    set xs [lmap item $placed { lindex $item 0 }]
    set ys [lmap item $placed { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap item [lsort -real -index [expr {$width >= $height ? 0 : 1}] $placed] { lindex $item 2 }]
    set parts [expr {([llength $pins] + 7) / 8}]
    set size [expr {([llength $pins] + $parts - 1) / $parts}]
    set inputs {}
    set nets {}
    for {set part 0} {$part < $parts} {incr part} {
        set chunk [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        lassign [drive_levels $cell ${name}_$part $chunk [centre $chunk]] input chunk_nets
        lappend inputs $input
        set nets [concat $nets $chunk_nets]
    }
    lassign [drive $cell $name $inputs $place] input net
    return [list $input [concat $nets [list $net]]]
}

# Put taps over clusters of registers and return their inputs
proc add_taps {name registers} {
    set inputs {}
    set index 0
    foreach cluster [split_sinks $registers] {
        lassign [drive $::tap_cell ${name}_$index $cluster [centre $cluster] $::tap_sinks] input net
        lappend inputs $input
        lappend ::tap_nets $net
        puts "clock_tree: $name $index, [llength $cluster] registers"
        incr index
    }
    return $inputs
}

# Return the clock pins that a clock net reaches through buffers and inverters
proc clock_sinks {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set found [concat $found [clock_sinks [get_nets -of_objects $output]]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

# Return the buffers, inverters and clock gates that a clock net drives, and theirs
proc clock_cells {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf_|inv_|slgcp)} [get_property $cell ref_name]]} {
            lappend found $cell
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set found [concat $found [clock_cells [get_nets -of_objects $output]]]
        }
    }
    return $found
}

proc is_gate {cell} {
    string match sg13g2_*lgcp* [get_property $cell ref_name]
}

# A bank gate drives its registers' taps from beside them. The gate slews
# about 6 ns a pF, so it drives one tap next to it, or a level of buffers
# where its registers need several taps; returns the gate's clock pin
proc bank_gate {pin} {
    set gate [get_cells -of_objects $pin]
    set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set registers [get_pins -of_objects $gated_net -filter "direction == input"]
    foreach sink $registers {
        if {[is_gate [get_cells -of_objects $sink]]} {
            error "clock_tree: bank gate [get_full_name $gate] drives another gate"
        }
    }
    set name [string map {. _ [ _ ] _ \\ _} [regsub {\.u_cell$} [get_full_name $gate] {}]]
    set taps [add_taps clk_tap_$name $registers]
    set place [centre $taps]
    if {[llength $taps] > 1} {
        lassign [drive_levels $::tap_cell clk_bank_$name $taps $place] input nets
        set ::trunk_nets [concat $::trunk_nets $nets]
    }
    [sta::sta_to_db_inst $gate] setLocation [expr {round([lindex $place 0] * $::units)}] \
        [expr {round([lindex $place 1] * $::units)}]
    incr ::bank_gates
    return $pin
}

# Global routing settings, for the balancing after the tree
set routing_setup [file join [file dirname [file normalize [info script]]] fastroute.tcl]

# Delay the early taps a step a round, until each tap's mean latency lies
# within half a pad of the latest. A tap more than a pad early first steps
# down to a weaker cell, which also saves power, and otherwise gets a pad
# ahead of it. The tree builder balances each tap's own tree but not the taps
# against each other. Latencies are read on global routes, because placement
# estimates price the long trunk wires at up to twice their routed delay.
proc balance_taps {} {
    source $::routing_setup
    set target ""
    for {set round 1} {$round <= $::pad_rounds} {incr round} {
        global_route
        estimate_parasitics -global_routing
        set means {}
        foreach net [get_nets clk_tap_*] {
            set arrivals [lmap pin [clock_sinks $net] { get_property $pin arrival_max_rise }]
            dict set means [get_full_name $net] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set slowed 0
        dict for {net mean} $means {
            if {$target - $mean < $::pad_delay / 2} continue
            set tap [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
            set size [lsearch $::tap_sizes [get_property $tap ref_name]]
            if {$target - $mean > $::pad_delay && $size >= 0 && $size < [llength $::tap_sizes] - 1} {
                replace_cell $tap [lindex $::tap_sizes [expr {$size + 1}]]
            } else {
                set input [get_pins -of_objects $tap -filter "direction == input"]
                insert_buffer -buffer_cell $::pad_cell -load_pins $input -location [location $input] \
                    -buffer_name clk_pad -net_name clk_pad
            }
            incr slowed
        }
        puts [format "clock_tree: balance round %d, taps from %.3f to %.3f ns against %.3f ns, %d slowed" \
            $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
            $target $slowed]
        if {$slowed == 0} break
    }
}

# Sort the sinks of clk into registers, SRAM clock pins and clock gates. The
# unit gates at the top (u_gate_*) each feed a domain; a bank gate inside a
# unit joins its unit's group like a register
set sinks [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set group_of {}
foreach {group heads} $groups {
    foreach head $heads {
        dict set group_of $head $group
    }
}
set members {}
set strays {}
set gates {}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set head [lindex [split [get_full_name $cell] .] 0]
    if {[is_gate $cell] && [string match u_gate_* $head]} {
        lappend gates $pin
        continue
    }
    if {[is_gate $cell]} {
        set kind gate
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind sram
    } else {
        set kind register
    }
    if {[dict exists $group_of $head]} {
        dict lappend members [dict get $group_of $head] $kind $pin
    } elseif {$kind ne "sram"} {
        lappend strays [list $kind $pin]
    } else {
        error "clock_tree: SRAM clock pin [get_full_name $pin] belongs to no group"
    }
}

# Give each register or bank gate outside the groups to the group whose
# registers lie nearest
set group_centres {}
dict for {group group_sinks} $members {
    set registers [lmap {kind pin} $group_sinks { if {$kind ne "register"} continue; set pin }]
    dict set group_centres $group [centre $registers]
}
foreach stray $strays {
    lassign $stray kind pin
    lassign [location $pin] x y
    set best ""
    dict for {group place} $group_centres {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $nearest} {
            set best $group
            set nearest $distance
        }
    }
    dict lappend members $best $kind $pin
}
puts "clock_tree: [llength $sinks] sinks of clk, [llength $strays] registers or gates outside the groups\
    joined the nearest group"

set tap_nets {}
set trunk_nets {}
set root_loads {}
set bank_gates 0

# Find the clock pin
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[$pin_box xCenter] / $units}]
set pin_y [expr {[$pin_box yCenter] / $units}]

# Drive each gated domain from a buffer beside its gate, halfway between the
# clock pin and the domain's taps and bank gates
foreach pin $gates {
    set gate [get_cells -of_objects $pin]
    set name [lindex [split [get_full_name $gate] .] 0]
    set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set registers {}
    set loads {}
    foreach sink [get_pins -of_objects $gated_net -filter "direction == input"] {
        if {[is_gate [get_cells -of_objects $sink]]} {
            lappend loads [bank_gate $sink]
        } else {
            lappend registers $sink
        }
    }
    set loads [concat [add_taps clk_tap_$name $registers] $loads]
    lassign [centre $loads] x y
    set x [expr {($pin_x + $x) / 2}]
    set y [expr {($pin_y + $y) / 2}]
    lassign [drive_levels $trunk_cell clk_domain_$name $loads [list $x $y]] input nets
    set trunk_nets [concat $trunk_nets $nets [list [get_full_name $gated_net]]]
    [sta::sta_to_db_inst $gate] setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    lappend root_loads $pin
    puts "clock_tree: [get_full_name $gate] with [llength $registers] registers at [format {%.0f %.0f} $x $y]"
}

# Drive each group from the middle of its taps and SRAM buffers
set group_inputs {}
set group_gates {}
foreach group [dict keys $groups] {
    set group_sinks [dict get $members $group]
    set registers [lmap {kind pin} $group_sinks { if {$kind ne "register"} continue; set pin }]
    set loads [add_taps clk_tap_$group $registers]

    # Bank gates hang on the branch, beside the group's driver, so that their
    # taps lie as deep as the group's own
    foreach {kind pin} $group_sinks {
        if {$kind eq "gate"} {
            dict lappend group_gates $group [bank_gate $pin]
        }
    }

    # Clock each SRAM from a buffer at its pins, ahead of the registers
    set sram_pins {}
    foreach {kind pin} $group_sinks {
        if {$kind eq "sram"} {
            dict lappend sram_pins [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    dict for {sram pins} $sram_pins {
        set head [lindex [split $sram .] 0]
        lassign [drive $sram_cell clk_sram_$head $pins [centre $pins]] input net
        lappend loads $input
        puts "clock_tree: $sram, [llength $pins] clock pins"
    }

    lassign [drive_levels $trunk_cell clk_group_$group $loads [centre $loads]] input nets
    dict set group_inputs $group $input
    set trunk_nets [concat $trunk_nets $nets]
}

# Place each branch halfway between the clock pin and its groups
foreach {branch branch_groups} $branches {
    set loads [lmap group $branch_groups { dict get $group_inputs $group }]
    lassign [centre $loads] x y
    set place [list [expr {($pin_x + $x) / 2}] [expr {($pin_y + $y) / 2}]]
    foreach group $branch_groups {
        if {[dict exists $group_gates $group]} {
            set loads [concat $loads [dict get $group_gates $group]]
        }
    }
    lassign [drive_levels $trunk_cell clk_branch_$branch $loads $place] input nets
    lappend root_loads $input
    set trunk_nets [concat $trunk_nets $nets]
}

# Drive the trunk from the clock pin
lassign [drive $trunk_cell clk_root $root_loads [list $pin_x $pin_y]] input net
lappend trunk_nets $net

# Widen and space the trunk wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
puts "clock_tree: [llength $trunk_nets] trunk nets, [llength $tap_nets] taps, $bank_gates bank gates"

# Legalize the trunk before the leaves are built from it
detailed_placement

# Build the leaves under the taps
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $tap_nets]]
