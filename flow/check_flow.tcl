# Checks of the placed design

set failures 0
proc fail {text} {
    incr ::failures
    puts "check_flow: FAIL $text"
}
proc pass {text} {
    puts "check_flow: pass $text"
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)

# Read the project's constraints, noting every query that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
if {[llength $unmatched]} {
    foreach query $unmatched {
        fail "constraint matches nothing: $query"
    }
} else {
    pass "every constraint query matches"
}

# Constrained endpoints, clocks and loops
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set text [string trim [read [open $report]]]
if {$text ne ""} {
    fail "check_setup reports:\n$text"
} else {
    pass "no unconstrained endpoint, unclocked register or loop"
}

# Every input but the clock and the asynchronous reset has a delay
check_setup -verbose -no_input_delay > $report
set missing {}
foreach line [split [read [open $report]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line] || $line eq "rst_n"} continue
    lappend missing $line
}
if {[llength $missing]} {
    fail "inputs without a delay: $missing"
} else {
    pass "every input has a delay"
}

# Macros: fixed, inside the core, on the grid, apart and in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round([[$block getTech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] != 5} {
    fail "[llength $macros] macros, not 5"
}
set report $::env(REPORTS_DIR)/check_placement.txt
file delete $report
if {[catch {check_placement -verbose -report_file_name $report} message]} {
    fail "check_placement: $message"
} elseif {[file exists $report] && [file size $report] > 0} {
    fail "check_placement finds faults, listed in $report"
} else {
    pass "[llength $macros] macros and all cells legally placed"
}

# Supplies: every supply pin on its net, and each net's grid in one piece
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    fail "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
} else {
    pass "every supply pin is connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    } else {
        pass "grid of $net is whole"
    }
}

if {$failures} {
    puts "check_flow: $failures checks failed"
    exit 1
}
puts "check_flow: all checks passed"
