# Tie cell sharing

# Split each tie net into groups of at most eight loads, the library's fanout
# limit, each group on a tie cell of its own. Loads are grouped in name order,
# which keeps the bits of one register together. A tie net that reaches a
# port keeps its one tie cell, as scan stitching expects.
set tie_fanout 8
set block [ord::get_db_block]
set ties_before 0
set ties_added 0
set tied_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    incr ties_before
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue

    # Gather the loads in name order
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
    }
    incr tied_pins [llength $loads]
    if {[llength [$net getBTerms]] > 0} {
        if {[llength $loads] > 0} {
            error "ties: [$net getName] drives a port and [llength $loads] cell pins"
        }
        continue
    }
    if {[llength $loads] <= $tie_fanout} continue
    set loads [lsort -dictionary -index 0 $loads]

    # Keep the first group on this tie cell, give each further group a new one
    set output_pin [[$output getMTerm] getName]
    for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
        set suffix [expr {$first / $tie_fanout}]
        set tie [odb::dbInst_create $block $master "[$inst getName]_share$suffix"]
        set group_net [odb::dbNet_create $block "[$net getName]_share$suffix"]
        [$tie findITerm $output_pin] connect $group_net
        foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $group_net
        }
        incr ties_added
    }
}
puts "ties: $tied_pins tied pins on [expr {$ties_before + $ties_added}] tie cells ($ties_before from synthesis, $ties_added added), at most $tie_fanout loads each"
