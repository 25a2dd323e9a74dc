# Static IR drop estimate

# Power at the typical corner, with inputs toggling at 0.2 a clock and no
# clock tree yet, so the figure is an estimate of the placed design
define_corners typ
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty -corner typ $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power -corner typ > $::env(REPORTS_DIR)/place_power.txt

# Feed each net over its TopMetal1 pins, as the chip's grid will
set summary [open $::env(REPORTS_DIR)/place_ir.txt w]
foreach {net volts} {VDD 1.2 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner typ
    set voltages $::env(REPORTS_DIR)/place_ir_$net.csv
    analyze_power_grid -net $net -corner typ -source_type FULL -voltage_file $voltages

    # Take the worst drop from the voltage of every cell's supply pin
    set worst 0.0
    foreach line [lrange [split [read [open $voltages]] "\n"] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] == 6} {
            set worst [expr {max($worst, abs([lindex $fields 5] - $volts))}]
        }
    }
    set text [format "IR drop of %s: %.1f mV, %.2f%% of 1.2 V" $net [expr {1000 * $worst}] [expr {100 * $worst / 1.2}]]
    puts $summary $text
    puts "report_ir: $text"
}
close $summary
