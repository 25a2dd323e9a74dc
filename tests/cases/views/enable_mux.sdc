# Enable register case constraints

# Clock
create_clock -name clk -period 8.333 [get_ports clk]
set_propagated_clock [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set_input_delay 0 -clock clk [get_ports {ready valid pend[*]}]
set_output_delay 0 -clock clk [get_ports {q[*]}]
set_load 0.020 [all_outputs]
set_false_path -from [get_ports rst_n]
