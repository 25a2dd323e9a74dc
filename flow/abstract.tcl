# Abstract view and netlist with supplies

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "abstract: $::env(LEF_FILE)"

# Keep every cell but the fillers, which hold no device
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(NETLIST_FILE)
puts "abstract: $::env(NETLIST_FILE)"
