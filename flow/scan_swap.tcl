# Scan flop swap

# Swap every flop for its scan twin, but the reset synchronizer's, which
# stays out of the chains. Scan enables go to scan_en now; the chains are
# stitched after the first placement.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set unscanned {^\\?u_reset_sync\\?[./]}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    if {[regexp $unscanned [$inst getName]]} {
        incr kept
        continue
    }
    # Replace the cell by a new one of the twin master under the same name, as
    # swapMaster refuses masters with other pins
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# Check that no plain flop is left but the synchronizer's
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master] && ![regexp $unscanned [$inst getName]]} {
        error "scan_swap: [$inst getName] is still a $master"
    }
}
if {$kept != 2} {
    error "scan_swap: expected the 2 flops of u_reset_sync outside the chains, found $kept"
}
puts "scan_swap: $swapped flops swapped for scan flops, $kept left unscanned in u_reset_sync"
