# Abstract view

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "abstract: $::env(LEF_FILE)"
