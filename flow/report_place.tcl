# Placement reports

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FLOORPLAN_DIR)/plan.tcl

# Load the placed design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [open $reports/place_summary.txt w]
proc note {text} {
    puts $::summary $text
    puts "report_place: $text"
}

# Area and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
note [format "placed cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.2f%%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Setup at the slow corner, hold at both
foreach corner {slow fast} {
    note [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/place_hold_paths.txt

# List the worst register and port paths, one line each
set worst [open $reports/place_setup_worst.txt w]
puts $worst "slack_ns startpoint endpoint"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%.3f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

# Worst slack of each port group, inputs and outputs apart
foreach {group patterns} {
    samples {smp_*}
    tones {tone_*}
    command {cmd_*}
    status {sts_*}
    scan {scan_*}
    bist {bist_*}
} {
    foreach {direction option} {input -from output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} continue
        set path [find_timing_paths $option $ports -path_delay max -corner slow]
        if {[llength $path]} {
            note [format "port %s %s: slack %.3f ns" $group $direction [get_property $path slack]]
        }
    }
}

# Delay-line read: macro clock to its read register
set delay_ram [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" u_delay_ram*]
if {[llength $delay_ram] != 1} {
    error "report_place: no single delay-line macro"
}
set dout [get_pins -of_objects $delay_ram -filter "direction == output"]
set path [find_timing_paths -through $dout -path_delay max -corner slow]
note [format "delay-line read: slack %.3f ns at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
report_checks -through $dout -path_delay max -corner slow -fields {slew cap} -digits 3 > $reports/place_delay_read.txt

# Local utilization of the FFT channel
lassign $fft_channel x0 y0 x1 y1
set units [$block getDbUnitsPerMicron]
set inside 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside [expr {$inside + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
note [format "FFT channel: %.0f x %.0f um of rows, cell area %.0f um2, local utilization %.1f%%" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $inside [expr {100 * $inside / (($x1 - $x0) * ($y1 - $y0))}]]

# Global route estimate of congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
close $summary
