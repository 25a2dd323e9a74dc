# Floorplan hook

# Share the tie cells, then swap the flops for scan flops
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
