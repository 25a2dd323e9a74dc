# rxfe synthesis

# Arguments: output folder, IQ_TAPS, then the RTL files in order
set out_dir [lindex $argv 0]
set taps [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last because the first file sets the units
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# Read the technology, cell and macro LEF for the wire estimate
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Keep scan flops, latches, delay and three-state cells for later steps only
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Give each constant output its own tie cell, which scan stitching replaces
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Read the RTL
read_rtl -top rxfe -parameter IQ_TAPS=$taps {*}$sources

# Keep every register as written, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -goal area -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/rxfe.v
