# Scan chain stitching

set chain_count 8
set strip_height 50.0
set sync_first_stages {^\\?u_reset_sync\\?[./].*\[0\]}

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# Collect the scan flops with their places from the first placement
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {double($x) / $units}] [expr {double($y) / $units}] $inst]
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch: only $total scan flops"
}

# Order them along horizontal strips, left to right and back, from the bottom
set strips {}
foreach flop $flops {
    dict lappend strips [expr {int([lindex $flop 1] / $strip_height)}] $flop
}
set order {}
set forward 1
foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 0 [dict get $strips $strip]]
    if {!$forward} {
        set row [lreverse $row]
    }
    foreach flop $row {
        lappend order [lindex $flop 2]
    }
    set forward [expr {!$forward}]
}

# Cut the path into chains of equal length
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain length first last"
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep a synchronizer's first stage off the end of a chain
    if {[regexp $sync_first_stages [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # Stitch scan_in, each Q to the next SCD, and the last Q to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
    }

    # Free scan_out from its tie cell and drive it from the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        set drivers [$old getITerms]
        if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is not driven by a tie cell of its own"
        }
        $scan_out disconnect
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $old
    }
    $scan_out connect $net

    puts $report "$chain $length [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "scan_stitch: chain $chain has $length flops"
}
close $report
puts "scan_stitch: $total flops in $chain_count chains"
