# Port timing of the block, flat or through its timing view

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report_parasitic_annotation
}

# Time each port against an ideal clock edge at the clock port, so that a
# slack reads as the port's setup, hold or clock-to-output time. The derates
# are those of the block's constraints, which the view holds in its checks.
set_timing_derate -early $::env(DERATE_EARLY)
set_timing_derate -late $::env(DERATE_LATE)
set out [open $::env(OUT) w]
foreach {mode period scan_en} $::env(MODES) {
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
        {^(clk|rst_n|scan_en)$}]
    set_input_delay 0 -clock clk [get_ports $data_inputs]
    set_output_delay 0 -clock clk [all_outputs]
    set_load 0.020 [all_outputs]
    set_case_analysis $scan_en [get_ports scan_en]
    foreach port [concat [get_ports $data_inputs] [all_outputs]] {
        puts $out [format "%s %s %s %s %s" $mode [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    puts "check_views_timing: $mode, period $period, scan_en $scan_en: [llength $data_inputs] inputs, [llength [all_outputs]] outputs"
}
close $out
