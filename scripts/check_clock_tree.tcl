# Clock tree figures at one corner

proc fail {cause} {
    puts "check_clock_tree: $::corner FAIL ($cause)"
    exit 1
}

proc env_list {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return $path
}

# Tell whether a driver pin or input port has a load
proc has_loads {name} {
    set block [ord::get_db_block]
    set split [string last "/" $name]
    if {$split < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        fail "cannot find $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            return 1
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

# Arrival of a clock pin, late rise; a pin that no clock reaches has none
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Print the range and skew of a set of arrivals
proc spread {label values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts [format "check_clock_tree: %s: %-30s %6d pins, late insertion %.3f to %.3f ns, skew %.3f ns" \
        $::corner $label [llength $values] $low $high [expr {$high - $low}]]
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unnamed"}]
set delay_line [expr {[info exists ::env(DELAY_LINE)] ? $::env(DELAY_LINE) : "u_delay_ram.*"}]

# Read the layout
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
    read_db [require_file $::env(ODB_FILE)]
} else {
    foreach lef [env_list LEF_FILES] {
        read_lef [require_file $lef]
    }
    read_def [require_file [env_list DEF_FILE]]
}
foreach lib [env_list LIB_FILES] {
    read_liberty [require_file $lib]
}
puts "check_clock_tree: $corner: [llength [[ord::get_db_block] getInsts]] instances"

# Read the constraints and the parasitics
read_sdc [require_file [env_list SDC_FILE]]
set_propagated_clock [all_clocks]

# Take the corner's own SPEF, or the only one in the folder for every corner
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set spef [require_file $::env(SPEF_FILE)]
} else {
    set folder [env_list SPEF_DIR]
    set found [glob -nocomplain -types f -directory $folder "*${corner}*.spef"]
    if {[llength $found] != 1} {
        set found [glob -nocomplain -types f -directory $folder "*.spef"]
        if {[llength $found] != 1} {
            fail "no SPEF for corner $corner in $folder ([llength $found] files)"
        }
        puts "check_clock_tree: $corner: note: the only SPEF in $folder stands for every corner"
    }
    set spef [lindex $found 0]
}
read_spef $spef

# Outputs that drive no load (the write ports' read data) have no parasitics
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "no parasitic annotation report"
}
set missing {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[has_loads $name]} {
        lappend missing $name
    }
}
puts "check_clock_tree: $corner: $spef, $unannotated drivers without parasitics,\
    [expr {$unannotated - [llength $missing]}] of them without loads"
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}

# Collect the macros, then the register and macro clock pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        set is_macro([$inst getName]) 1
    }
}
if {[llength $macros] == 0} {
    fail "no macro in the layout"
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![info exists is_macro([get_full_name [get_cells -of_objects $pin]])]} {
        lappend register_pins $pin
    }
}
if {[llength $register_pins] == 0} {
    fail "no register clock pins"
}
set macro_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
            lappend clock_pins($macro) $pin
        }
    }
    if {![info exists clock_pins($macro)]} {
        fail "macro $macro has no clock pin"
    }
}

# Insertion delay and skew
set register_arrivals {}
foreach pin $register_pins {
    lappend register_arrivals [arrival $pin]
}
set macro_arrivals {}
foreach pin $macro_pins {
    lappend macro_arrivals [arrival $pin]
}
spread "registers" $register_arrivals
spread "SRAM clock pins" $macro_arrivals
spread "registers and SRAM clock pins" [concat $register_arrivals $macro_arrivals]

# Each macro's clock against the registers that take its read data
set late_delay_line {}
foreach macro [lsort $macros] {
    set macro_arrival -1e9
    foreach pin $clock_pins($macro) {
        set macro_arrival [expr {max($macro_arrival, [arrival $pin])}]
    }
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction==output"]
    set read_arrivals {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"] {
            lappend read_arrivals [arrival $pin]
        }
    }
    if {[llength $read_arrivals] == 0} {
        fail "no register takes the read data of $macro"
    }
    set sorted [lsort -real $read_arrivals]
    set earliest [lindex $sorted 0]
    set margin [expr {$earliest - $macro_arrival}]
    puts [format "check_clock_tree: %s: %-30s clock %.3f ns, %4d read registers %.3f to %.3f ns, margin %.3f ns" \
        $corner $macro $macro_arrival [llength $read_arrivals] $earliest [lindex $sorted end] $margin]
    if {[string match $delay_line $macro] && $margin < 0} {
        lappend late_delay_line $macro
    }
}
if {![llength [lsearch -all -inline -glob $macros $delay_line]]} {
    fail "no delay-line macro matches $delay_line"
}

# The delay line must be clocked no later than its read registers
if {[llength $late_delay_line]} {
    fail "delay-line macro [join $late_delay_line] clocked later than its earliest read register"
}
puts "check_clock_tree: $corner PASS"
