# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(RXFE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the taps of the trunk, then hold the tree as it stands, because the
# repairs may resize or remove cells that were put in by hand
balance_taps
detailed_placement
estimate_parasitics -placement
set_dont_touch [clock_cells [get_nets -of_objects [get_ports clk]]]

# Report the tree and the slack before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns

# Repair setup and hold, hold with the flow's margin
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
