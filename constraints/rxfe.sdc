# rxfe constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and times func
# with scan_en left free, so that shift paths also get hold repair.
set signoff_mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set signoff_mode $::env(SIGNOFF_MODE)
}
set mode [expr {$signoff_mode eq "" ? "func" : $signoff_mode}]
if {$mode ni {func shift}} {
    error "rxfe.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 40.0 : 8.333}]
set half_period [expr {$period / 2.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$signoff_mode ne ""} {
    # Hold scan_en at its mode's value in sign-off only: 0 keeps the clock gates
    # and scan multiplexers functional, 1 opens every gate and selects the chains.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Fanout limit of the kit, clocks and scan_en included
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In shift every port gets half the period; in func each interface has its own budget.
if {$mode eq "func"} {
    set samples_delay 3.75
    set tones_delay 3.3
    set control_delay 5.4
} else {
    set samples_delay $half_period
    set tones_delay $half_period
    set control_delay $half_period
}

# Samples, left edge
set samples_in [get_ports {smp_valid smp_start smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -max $samples_delay $samples_in
set_input_delay {*}$outside -min 0.0 $samples_in

# Tones and tone_ready, right edge
set tones_in [get_ports tone_ready]
set tones_out [get_ports {tone_valid tone_i[*] tone_q[*] tone_index[*] tone_last}]
set_input_delay {*}$outside -max $tones_delay $tones_in
set_input_delay {*}$outside -min 0.0 $tones_in
set_output_delay {*}$outside -max $tones_delay $tones_out
set_output_delay {*}$outside -min 0.0 $tones_out

# Command and status streams, top edge
set control_in [get_ports {cmd_valid cmd_data[*] sts_ready}]
set control_out [get_ports {cmd_ready sts_valid sts_data[*] sts_last}]
set_input_delay {*}$outside -max $control_delay $control_in
set_input_delay {*}$outside -min 0.0 $control_in
set_output_delay {*}$outside -max $control_delay $control_out
set_output_delay {*}$outside -min 0.0 $control_out

# Scan and memory BIST, bottom edge
set test_in [get_ports {scan_en scan_in[*] bist_start}]
set test_out [get_ports {scan_out[*] bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $half_period $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max $half_period $test_out
set_output_delay {*}$outside -min 0.0 $test_out

# Reset
# rst_n is asserted asynchronously and reaches only the clear pins of the two
# u_reset_sync flops, which release it on a clock edge. Bound its wire to half
# the period in place of a recovery check against clk.
set_max_delay -ignore_clock_latency $half_period -from [get_ports rst_n]
# The removal check of the same asynchronous input has no meaning either.
set_false_path -hold -from [get_ports rst_n]
