# rxfe power grid

# Supply nets of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 15.0
# Keep the rail vias 4 cuts wide so that the stacks leave Metal2 to Metal4 open
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Build the rails first: with Metal5 stripes in the same grid, the generator
# looks for rail connections on Metal5, finds none and stops (PDN-0179).
pdngen
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

# Horizontal Metal5 stripes across the core and the SRAMs, between the rails
# so that they miss the rail vias
define_pdn_grid -name upper -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid upper -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 4.67
define_pdn_grid -existing -name rails
add_pdn_connect -grid rails -layers {Metal5 TopMetal1}

# SRAM grids: the Metal5 stripes cross each macro's Metal4 supply pins
define_pdn_grid -name srams -macro -cells $::env(MACROS) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 Metal5}
