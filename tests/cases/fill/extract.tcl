# Extraction of one case

read_lef $::env(CASE_TECH_LEF)
read_def $::env(CASE_DEF)
puts "extract: [llength [[ord::get_db_block] getFills]] fill shapes in $::env(CASE_DEF)"

# Extract as sign-off does, with one process corner of the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CASE_RULES)
write_spef $::env(CASE_SPEF)
puts "extract: wrote $::env(CASE_SPEF)"
