# Constraints of one mode, as read on the routed layout

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints behind the built tree and write them out whole
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_FILE)
puts "mode_sdc: $::env(SIGNOFF_MODE) in $::env(OUT_FILE)"
