# ============================================================================
# asu_top_merge_hub.tcl : merge cells moved from the spine into the hub
# ============================================================================
# Sourced by asu_top_channel_open.tcl after global placement, ahead of
# repair. The merge's operand and factor registers take their data from
# the partial buffers on the spine, and its adders and divider feed the
# result output in the hub, so the global placer split the multipliers
# between the spine and the hub, with the east partitions in between. In
# run T12 one multiplier stage crossed the east channel three times, and
# setup was missed by 109.5 ps after the tree. A region for the merge
# stopped the global placer (GPL-0301, 216% utilization in the region).
# Here every merge cell that lies on the spine is shifted east by the
# distance from the spine to the hub, keeping its place relative to the
# others, and the legalizer and repair then work on the hub alone. The
# partial buffers stay at the partitions' pins, so the long wires are
# the beat data into the merge's registers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set west_partition [$block findInst u_partition0]
set east_partition [$block findInst u_partition2]
if {$west_partition eq "NULL" || $east_partition eq "NULL"} {
    error "asu_top_merge_hub: u_partition0 or u_partition2 not found"
}
set spine_lx [[$west_partition getBBox] xMax]
set hub_lx   [expr {[[$east_partition getBBox] xMax] + round(2 * $dbu)}]
set shift    [expr {$hub_lx - $spine_lx}]

# The notch lies north of the hub
set notch_ly [expr {round(2.0 / 3.0 * [[$block getDieArea] yMax])}]
set top_y    [expr {$notch_ly - round(4 * $dbu)}]

set moved 0
set merge_cells 0
foreach inst [$block getInsts] {
    if {![string match u_spine/u_merge/* [$inst getName]]} {
        continue
    }
    incr merge_cells
    lassign [$inst getLocation] x y
    if {$x >= $hub_lx - round(2 * $dbu)} {
        continue
    }
    $inst setLocation [expr {$x + $shift}] [expr {min($y, $top_y)}]
    incr moved
}
if {$merge_cells == 0} {
    error "asu_top_merge_hub: no cell of u_spine/u_merge"
}
puts [format "asu_top_merge_hub: %d of %d merge cells moved %.1f um east into the hub" \
    $moved $merge_cells [expr {$shift / double($dbu)}]]
