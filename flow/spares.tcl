# Spare cells

# Clusters lie on a grid of this pitch over the core, and on a grid of half
# the pitch over each control region
set pitch 250.0
set control_pitch [expr {$pitch / 2}]

# Cells of every cluster, in the shares that the control logic uses
set cluster_cells {
    a22oi 4 nand2 3 inv 3 o21ai 3 nor2 2 nor2b 1 buf 1 a21oi 1 a221oi 1 a21o 1
    and2 1 xnor2 1 nand3 1 nor3 1 xor2 1 nand4 1 nand2b 1
}

# Wide decodes and enables, added to the clusters of control regions
set decode_cells {nor4 2 nand4 1 and4 1 and2 2 or2 1 xnor2 1}

# Masters: drive 1, but the buffer at the size that synthesis uses most
set buffer_master sg13g2_buf_2
set flop_master sg13g2_sdfrbpq_1
set gate_master sg13g2_slgcp_1
set grid_flops 1
set control_flops 2
set tie_fanout 8
set cluster_width 40.0

# Spares that must lie within reach of the command handler: twice what the
# change planned for its next release needs
set command_reserve {
    and2 16  or2 2  nor4 8  {nand4 and4} 4  xnor2 2  {nand3 nor3} 4  inv 6  {nand2 nor2} 6
}

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $units}]
set core_y0 [expr {[$core yMin] / $units}]
set core_x1 [expr {[$core xMax] / $units}]
set core_y1 [expr {[$core yMax] / $units}]

# Gather the macros and the rows
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
set all_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend all_rows [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

proc gap {a b} {
    expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2], \
        [lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}
}

# The halo is the gap that the rows leave around the macros. Clusters keep
# half their width clear of it, and of the row ends, so that no spare lands
# where the router brings the macros' pins out.
set halo ""
foreach macro $macros {
    foreach row $all_rows {
        set distance [gap $macro $row]
        if {$halo eq "" || $distance < $halo} {
            set halo $distance
        }
    }
}
set clearance [expr {$cluster_width / 2}]
set halos {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set rows {}
foreach row $all_rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 <= 2 * $clearance} continue
    set row [list [expr {$x0 + $clearance}] $y0 [expr {$x1 - $clearance}] $y1]
    set near 0
    foreach box $halos {
        set across [expr {max([lindex $box 0] - [lindex $row 2], [lindex $row 0] - [lindex $box 2])}]
        set above [expr {max([lindex $box 1] - $y1, $y0 - [lindex $box 3])}]
        if {$across < 0 && $above < $clearance} {
            set near 1
        }
    }
    if {!$near} {
        lappend rows $row
    }
}
puts [format "spares: %d macros with a halo of %.2f um, %d of %d rows clear of the halos by %.0f um" \
    [llength $macros] $halo [llength $rows] [llength $all_rows] $clearance]

# Nearest point on a row to a place, and how far it moved
proc row_point {rows x y} {
    set best ""
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1 - 1.0)}]
        set py [expr {min(max($y, $y0), $y1 - 1.0)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
        }
    }
    return $best
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# Find each control region as the middle 80% of its registers' places
set regions {}
set file [open [file join [file dirname [info script]] control_registers.txt]]
foreach line [split [read $file] \n] {
    if {![regexp {^(\w+)\s+(\S+)\s*$} $line -> region pattern]} continue
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    if {[llength $xs] == 0} {
        error "spares: no register of region $region ($pattern)"
    }
    dict set regions $region [list [percentile $xs 0.1] [percentile $ys 0.1] \
        [percentile $xs 0.9] [percentile $ys 0.9] [llength $xs]]
    puts [format "spares: region %s, %d registers, box (%.0f, %.0f) to (%.0f, %.0f) um" $region [llength $xs] \
        {*}[lrange [dict get $regions $region] 0 3]]
}
close $file

# Lay a grid of half the pitch over each region
set clusters {}
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $control_pitch)))}]
    set lines [expr {max(1, int(ceil(($y1 - $y0) / $control_pitch)))}]
    set index 0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]
            lassign [row_point $rows $x $y] x y moved
            lappend clusters [list $region$index $region $x $y]
            incr index
        }
    }
}

# Lay the grid of the full pitch over the rest of the core. A point inside a
# macro or its halo moves to the nearest row, or is dropped if that lies
# more than half a pitch away.
set index 0
set dropped 0
for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
        set covered 0
        dict for {region box} $regions {
            lassign $box x0 y0 x1 y1
            set margin [expr {$control_pitch / 2}]
            if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
                set covered 1
            }
        }
        if {$covered} continue
        lassign [row_point $rows $x $y] px py moved
        if {$moved > $pitch / 2} {
            incr dropped
            continue
        }
        lappend clusters [list grid$index grid $px $py]
        incr index
    }
}
puts "spares: [llength $clusters] cluster places, grid points dropped on macros: $dropped"

# Add a cluster beside the placed cell that lies farthest from every
# cluster, until every cell lies within a pitch of one
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / $units}]
    set y [expr {$y / $units}]

    # Take a cell that global placement left in a halo to the halo's edge,
    # where legalization will put it
    foreach box $halos {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set edges {}
            foreach edge [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
                lassign $edge ex ey
                if {$ex < $core_x0 || $ex > $core_x1 || $ey < $core_y0 || $ey > $core_y1} continue
                lappend edges [list [expr {abs($ex - $x) + abs($ey - $y)}] $ex $ey]
            }
            set edges [lsort -real -index 0 $edges]
            lassign [lindex $edges 0] moved x y
        }
    }
    lappend cells [list $x $y]
}
while 1 {
    set farthest 0.0
    foreach cell $cells {
        lassign $cell x y
        set nearest ""
        foreach cluster $clusters {
            set distance [expr {abs($x - [lindex $cluster 2]) + abs($y - [lindex $cluster 3])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell $cell
        }
    }
    if {$farthest <= $pitch} break
    lassign [row_point $rows {*}$far_cell] px py moved
    if {$moved > $pitch / 2} {
        puts [format "spares: cell at (%.0f, %.0f) um lies %.0f um from a cluster, with no row for one near it" \
            {*}$far_cell $farthest]
        break
    }
    lappend clusters [list grid$index grid $px $py]
    puts [format "spares: cell at (%.0f, %.0f) um lies %.0f um from a cluster, cluster grid%d added" \
        {*}$far_cell $farthest $index]
    incr index
}
set reach $farthest
puts [format "spares: every placed cell lies within %.0f um of a cluster (pitch %.0f um)" $reach $pitch]

# The clock gate of each region goes to its cluster nearest the region's middle
set gate_clusters {}
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set best ""
    foreach cluster $clusters {
        if {[lindex $cluster 1] ne $region} continue
        set distance [expr {abs([lindex $cluster 2] - ($x0 + $x1) / 2) + abs([lindex $cluster 3] - ($y0 + $y1) / 2)}]
        if {$best eq "" || $distance < $nearest} {
            set best [lindex $cluster 0]
            set nearest $distance
        }
    }
    dict set gate_clusters $best 1
}

proc place_at {inst x y units} {
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Create each cluster's cells in a block around its place, rows of
# cluster_width side by side; detailed placement legalizes them
set low_pins {}
set high_pins {}
set spare_flops {}
set gates {}
set created {}
foreach cluster $clusters {
    lassign $cluster name region cx cy
    set content [dict create {*}$cluster_cells]
    set flops $grid_flops
    if {$region ne "grid"} {
        dict for {type count} $decode_cells {
            dict incr content $type $count
        }
        set flops $control_flops
    }
    set items {}
    dict for {type count} $content {
        set master_name [expr {$type eq "buf" ? $buffer_master : "sg13g2_${type}_1"}]
        for {set n 0} {$n < $count} {incr n} {
            lappend items [list $type $master_name $n]
        }
    }
    for {set n 0} {$n < $flops} {incr n} {
        lappend items [list sdfrbpq $flop_master $n]
    }
    if {[dict exists $gate_clusters $name]} {
        lappend items [list slgcp $gate_master 0]
    }

    set x [expr {$cx - $cluster_width / 2}]
    set y $cy
    foreach item $items {
        lassign $item type master_name n
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${name}_${type}_$n]
        set width [expr {[$master getWidth] / $units}]
        if {$x + $width > $cx + $cluster_width / 2} {
            set x [expr {$cx - $cluster_width / 2}]
            set y [expr {$y + [$master getHeight] / $units}]
        }
        lassign [row_point $rows $x $y] px py moved
        place_at $inst $px $py $units
        set x [expr {$x + $width}]
        lappend created [list $inst $name $region $type]

        # Sort the inputs: flops get the clock, scan enable, a low D and an
        # inactive reset; every other input is tied low
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$type eq "sdfrbpq"} {
                switch $pin {
                    CLK { $iterm connect [[$block findBTerm clk] getNet] }
                    SCE { $iterm connect [[$block findBTerm scan_en] getNet] }
                    RESET_B { dict lappend high_pins $name $iterm }
                    D { dict lappend low_pins $name $iterm }
                }
            } else {
                dict lappend low_pins $name $iterm
            }
        }
        if {$type eq "sdfrbpq"} {
            lappend spare_flops $inst
        } else {
            lappend gates $inst
        }
    }
}

# Tie the inputs of each cluster, eight pins to a tie cell in name order
set ties {}
foreach {level pins_of master_name pin_name} [list low $low_pins sg13g2_tielo L_LO high $high_pins sg13g2_tiehi L_HI] {
    set master [$db findMaster $master_name]
    dict for {name pins} $pins_of {
        set pins [lsort -command {apply {{a b} {
            string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]
        }}} $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set n [expr {$first / $tie_fanout}]
            set type [string range $master_name 7 end]
            set tie [odb::dbInst_create $block $master spare_${name}_${type}_$n]
            set net [odb::dbNet_create $block spare_${name}_${level}_$n]
            [$tie findITerm $pin_name] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lassign [[[lindex $pins $first] getInst] getLocation] x y
            place_at $tie [expr {$x / $units}] [expr {($y + [$master getHeight]) / $units}] $units
            lappend ties $tie
        }
    }
}

# Put each spare flop into the chain of the nearest scan flop, just ahead of
# it, so that the chain still runs from its scan_in to its scan_out
set chained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm SCD] getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend chained [list $x $y $inst]
}
set stitched {}
foreach spare $spare_flops {
    lassign [$spare getLocation] sx sy
    set best ""
    foreach item $chained {
        lassign $item x y inst
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    set scan_in [$best findITerm SCD]
    set net [$scan_in getNet]
    [$spare findITerm SCD] connect $net
    $scan_in disconnect
    set spare_q [odb::dbNet_create $block [$spare getName]_scan_q]
    [$spare findITerm Q] connect $spare_q
    $scan_in connect $spare_q
    dict set stitched [$spare getName] [$best getName]
}

# Connect the supplies, and hold every spare but the flops as it is, since
# the tree builder stops on a flop that it may not touch
global_connect
set_dont_touch [get_cells [concat [lmap inst $gates {$inst getName}] [lmap inst $ties {$inst getName}]]]

# Count the spares within reach of the command handler against its reserve
lassign [dict get $regions command] x0 y0 x1 y1
set margin [expr {$control_pitch / 2}]
set near {}
foreach item $created {
    lassign $item inst name region type
    lassign [$inst getLocation] x y
    set x [expr {$x / $units}]
    set y [expr {$y / $units}]
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        dict incr near $type
    }
}
set short {}
set reserve_lines {}
foreach {types count} $command_reserve {
    set found 0
    foreach type $types {
        if {[dict exists $near $type]} {
            incr found [dict get $near $type]
        }
    }
    lappend reserve_lines [format "%-12s %4d of %4d" [join $types +] $found $count]
    if {$found < $count} {
        lappend short "[join $types +] $found of $count"
    }
}
if {[llength $short] > 0} {
    error "spares: too few spares within reach of the command handler: [join $short {, }]"
}

# Report what was placed
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "# Spare cells placed after global placement"
puts $report [format "pitch %.0f um, control regions %.0f um, every placed cell within %.0f um of a cluster" \
    $pitch $control_pitch $reach]
dict for {region box} $regions {
    puts $report [format "region %-10s %4d registers, box (%.0f, %.0f) to (%.0f, %.0f) um" $region \
        [lindex $box 4] {*}[lrange $box 0 3]]
}
set by_type {}
set by_region {}
set area_of {}
set total_area 0.0
foreach inst [concat $gates $spare_flops $ties] {
    lassign [regexp -inline {^spare_([a-z]+)\d+_(\w+)_\d+$} [$inst getName]] -> region type
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    dict incr by_type "$type [$master getName]"
    dict incr by_region "$region $type"
    dict set area_of $type [expr {[dict exists $area_of $type] ? [dict get $area_of $type] + $area : $area}]
    set total_area [expr {$total_area + $area}]
}
puts $report "\n# type master count area_um2"
foreach key [lsort [dict keys $by_type]] {
    lassign $key type master
    puts $report [format "type %-8s %-18s %5d %9.1f" $type $master [dict get $by_type $key] [dict get $area_of $type]]
}
set clock_gates [llength [lsearch -all -regexp [lmap inst $gates {$inst getName}] {_slgcp_\d+$}]]
puts $report [format "total %d logic gates, %d clock gates, %d flops, %d tie cells, %.1f um2" \
    [expr {[llength $gates] - $clock_gates}] $clock_gates [llength $spare_flops] [llength $ties] $total_area]
puts $report "\n# region type count"
foreach key [lsort [dict keys $by_region]] {
    puts $report "count $key [dict get $by_region $key]"
}
puts $report "\n# within reach of the command handler, found of needed"
foreach line $reserve_lines {
    puts $report "reserve $line"
}
puts $report "\n# cluster region x_um y_um"
foreach cluster $clusters {
    puts $report [format "cluster %-12s %-10s %8.1f %8.1f" {*}$cluster]
}
puts $report "\n# spare flop and the chain flop that it precedes"
dict for {spare next} $stitched {
    puts $report "chain $spare $next"
}
puts $report "\n# instance master"
foreach inst [concat $gates $spare_flops $ties] {
    puts $report "spare [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts [format "spares: %d logic gates, %d clock gates, %d flops and %d tie cells in %d clusters, %.1f um2, report %s" \
    [expr {[llength $gates] - $clock_gates}] $clock_gates [llength $spare_flops] [llength $ties] [llength $clusters] $total_area \
    $::env(REPORTS_DIR)/spares.txt]
