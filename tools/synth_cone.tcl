# ECO cone synthesis

# Arguments: netlist to write, top module, list of spare types, then the sources
set netlist [lindex $argv 0]
set top [lindex $argv 1]
set spare_list [lindex $argv 2]
set sources [lrange $argv 3 end]

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# Read the spare types, the first word of each line
set file [open $spare_list]
set types {}
foreach line [split [read $file] "\n"] {
    if {[llength $line] > 0} {
        lappend types [lindex $line 0]
    }
}
close $file
if {[llength $types] == 0} {
    error "synth_cone: $spare_list names no spare type"
}
puts "synth_cone: mapping onto [join $types {, }]"

# Bar every cell but the spares' types
set_dont_use *
unset_dont_use $types

read_rtl -top $top {*}$sources
synthesize -effort high -goal area

report_cell_usage > [file rootname $netlist]_cells.txt
write_netlist -noattr $netlist
