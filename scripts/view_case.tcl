# Timing view of a small case

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Apply the router's settings of the views, as make views does
source $::env(TOOL_SETTINGS)
read_sdc $::env(SDC_FILE)

report_checks -path_delay min -from [get_ports $::env(PORT)] -format full_clock_expanded -digits 4
write_timing_model -library_name $::env(TOP) -cell_name $::env(TOP) $::env(LIB_FILE)
puts "view_case: $::env(TOP) in $::env(LIB_FILE)"
