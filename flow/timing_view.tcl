# Timing view of one corner and mode

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Apply the router's own settings, so that the view is timed as sign-off times the block
source $::env(TOOL_SETTINGS)

# Read the constraints behind the built tree, then time the tree without
# the clock's source latency, which the integrating level adds
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

set library [file rootname [file tail $::env(LIB_FILE)]]
write_timing_model -library_name $library -cell_name rxfe $::env(LIB_FILE)
puts "timing_view: $library, mode $::env(SIGNOFF_MODE), in $::env(LIB_FILE)"
