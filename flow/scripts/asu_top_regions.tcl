# ============================================================================
# asu_top_regions.tcl : spine and hub regions for global placement
# ============================================================================
# The spine's logic is held in the strip between the partition pairs and
# the notch-side port registers in the hub under the notch, so that every
# wire through the east channel runs from a register to a register. Left
# to itself the placer split the merge across the channel (run T12n: 1,839
# um2 of it in the hub, 1,885 um2 in the spine), and one multiplier stage
# that crossed missed setup by 30.0 ps (sign-off S10). With a hub region
# alone, the placer still put 576 cells of the result queue in the hub
# (run T14), so every cell of the spine joins one of the two groups.
#
# The regions serve global placement only: asu_top_channel_open.tcl checks
# the result and releases them before repair, so that repair and clock
# buffers may go anywhere and the legalizer works without them (with a
# region it had not ended after 21 minutes in run T14).
#
# The global placer counts every hard placement blockage of the die as
# fixed area inside each region: with the notch's 14,420 um2 it left the
# strip 1,152 um2 and stopped (GPL-0301, run T14). The notch has no rows,
# so nothing can be placed there in any case, and its blockage is taken
# off for global placement and put back, from the box kept in a property
# of the block, by asu_top_channel_open.tcl.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Region boxes
# ============================================================================
# The strip runs between the west partitions' east edges and the east
# partitions' west edges over the whole height. The hub runs from the east
# partitions' east edge to the die's east edge, below the notch, whose
# hard placement blockage is the one that reaches the die's north-east
# corner.
set west_edge {}
set east_edge {}
set hub_edge  {}
foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "asu_top_regions: no partition $name"
    }
    set box [$inst getBBox]
    if {$name in {u_partition0 u_partition1}} {
        lappend west_edge [$box xMax]
    } else {
        lappend east_edge [$box xMin]
        lappend hub_edge  [$box xMax]
    }
}
set spine_lx [tcl::mathfunc::max {*}$west_edge]
set spine_ux [tcl::mathfunc::min {*}$east_edge]
set hub_lx   [tcl::mathfunc::max {*}$hub_edge]

set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
        set notch $blockage
    }
}
if {$notch eq ""} {
    error "asu_top_regions: no notch blockage at the die's north-east corner"
}
set notch_box [$notch getBBox]
set notch_ly [$notch_box yMin]
odb::dbStringProperty_create $block asu_notch_blockage \
    [join [list [$notch_box xMin] [$notch_box yMin] [$notch_box xMax] [$notch_box yMax]]]
odb::dbBlockage_destroy $notch

set boxes [dict create \
    spine [list $spine_lx [$die yMin] $spine_ux [$die yMax]] \
    hub   [list $hub_lx [$die yMin] [$die xMax] $notch_ly]]

# ============================================================================
# Groups
# ============================================================================
# The hub holds u_spine/u_notch_pins alone. Every other cell of u_spine
# belongs to the spine.
set members [dict create spine {} hub {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![string match u_spine/* $name]} {
        continue
    }
    if {[string match u_spine/u_notch_pins/* $name]} {
        dict lappend members hub $inst
    } else {
        dict lappend members spine $inst
    }
}

foreach region_name {spine hub} {
    set insts [dict get $members $region_name]
    if {![llength $insts]} {
        error "asu_top_regions: no cell for the $region_name region"
    }
    lassign [dict get $boxes $region_name] lx ly ux uy

    # Cell area against the region's free rows, at the placement density
    set cell_area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap_x [expr {min([$box xMax], $ux) - max([$box xMin], $lx)}]
        if {$overlap_x > 0 && [$box yMin] >= $ly && [$box yMax] <= $uy} {
            set row_area [expr {$row_area + $overlap_x * double([$box yMax] - [$box yMin])}]
        }
    }
    set fill [expr {$cell_area / $row_area}]
    puts [format "asu_top_regions: %-5s %6d cells, %8.1f um2 of cells in %8.1f um2 of rows (%.1f%%)" \
        $region_name [llength $insts] [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
        [expr {100 * $fill}]]
    if {$fill > $::env(PLACE_DENSITY)} {
        error "asu_top_regions: the $region_name cells fill [format %.1f [expr {100 * $fill}]]% of its rows,\
            over the placement density of $::env(PLACE_DENSITY)"
    }

    set region [odb::dbRegion_create $block asu_$region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region asu_$region_name]
    foreach inst $insts {
        $group addInst $inst
    }
}
