# Timing view of one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints behind the built tree, then time the tree without
# the clock's source latency, which the integrating level adds
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name rxfe_$::env(CORNER) -cell_name rxfe $::env(LIB_FILE)
puts "timing_view: $::env(CORNER) in $::env(LIB_FILE)"
