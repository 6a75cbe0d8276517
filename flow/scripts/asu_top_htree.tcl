# ============================================================================
# asu_top_htree.tcl : clock H-tree from clk to the partition taps
# ============================================================================
# This hook appends -clk_nets to CTS_ARGS, so that the stock
# clock_tree_synthesis call builds only the spine trees below the tree
# placed and routed here. ORFS sources it inside a procedure, so what the
# POST_CTS_TCL hook needs is kept in ::htree.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

proc htree_um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc htree_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc htree_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Partitions and taps
# ============================================================================
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst findITerm clk] eq "NULL"} {
            error "asu_top_htree: [$inst getName] has no clk pin"
        }
        lappend partitions $inst
    }
}
if {[llength $partitions] != 4} {
    error "asu_top_htree: [llength $partitions] hardened partitions found, the tree has four taps"
}

set tap_x {}
set tap_y {}
foreach inst $partitions {
    lassign [htree_center [[$inst findITerm clk] getBBox]] x y
    dict set pin_place [$inst getName] [list $x $y]
    lappend tap_x $x
    lappend tap_y $y
}
set axis_x [expr {round([tcl::mathop::+ {*}$tap_x] / 4.0)}]
set root_y [expr {round([tcl::mathop::+ {*}$tap_y] / 4.0)}]

# Every tap must have a mirror image across the axis and across the root
# row, or the four paths can't be equal.
dict for {name place} $pin_place {
    lassign $place x y
    set side [expr {$y < $root_y ? "south" : "north"}]
    set edge [expr {$x < $axis_x ? "west" : "east"}]
    dict set tap_side $name $side
    dict set tap_edge $name $edge
    dict lappend side_y $side $y
    dict lappend edge_x $edge $x
}
foreach key {south north} {
    if {![dict exists $side_y $key] || [llength [dict get $side_y $key]] != 2} {
        error "asu_top_htree: the clock pins are not two south and two north"
    }
}
foreach key {west east} {
    if {![dict exists $edge_x $key] || [llength [dict get $edge_x $key]] != 2} {
        error "asu_top_htree: the clock pins are not two west and two east"
    }
}
dict for {key values} [dict merge $side_y $edge_x] {
    if {[lindex $values 0] != [lindex $values 1]} {
        error "asu_top_htree: the $key clock pins are not aligned ([join $values { }] dbu)"
    }
}
set south_y [lindex [dict get $side_y south] 0]
set north_y [lindex [dict get $side_y north] 0]
if {$root_y - $south_y != $north_y - $root_y} {
    error "asu_top_htree: the root is not midway between the south and north taps"
}
dict set branch_y south $south_y
dict set branch_y north $north_y

set clk_port [$block findBTerm clk]
lassign [htree_center [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]] port_x port_y
puts [format "asu_top_htree: axis x %s, root y %s, branches y %s and %s, clk port %s um off the axis" \
    [htree_um $axis_x] [htree_um $root_y] [htree_um $south_y] [htree_um $north_y] \
    [htree_um [expr {$port_x - $axis_x}]]]

# ============================================================================
# Read data pin band
# ============================================================================
# The band along the spine's south edge has no rows; its hard blockage
# (asu_top_floorplan.tcl) has kept the global placer out and is taken away
# here. Abutting the south partitions, it made the tree builder take the
# whole south half of the spine for blocked (run T20a: three blockages
# reported instead of four, the launch trees' sink regions stretched to
# y = -0.3 and 173.3 um, 231 leaf buffers 15 to 79 um from their
# registers, hold at -238 ps after the tree).
set band_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == 0 && ![$blockage isSoft]} {
        lappend band_blockages $blockage
    }
}
if {[llength $band_blockages] != 1} {
    error "asu_top_htree: expected one hard blockage on the die's south edge (the pin band), found [llength $band_blockages]"
}
set box [[lindex $band_blockages 0] getBBox]
puts [format "asu_top_htree: pin band blockage over %s %s %s %s um taken away" [htree_um [$box xMin]] \
    [htree_um [$box yMin]] [htree_um [$box xMax]] [htree_um [$box yMax]]]
odb::dbBlockage_destroy [lindex $band_blockages 0]

# ============================================================================
# Hard placement blockages
# ============================================================================
# A buffer of the script that would fall in a hard placement blockage (the
# east channel carries wires only) goes to the nearer end of it, 1 um out.
set ::htree_hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::htree_hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc htree_clear_x {x y} {
    set margin [[ord::get_db_block] getDbUnitsPerMicron]
    foreach box $::htree_hard_blockages {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            set x [expr {$x - $lx < $ux - $x ? $lx - $margin : $ux + $margin}]
        }
    }
    return $x
}

# ============================================================================
# Legal sites
# ============================================================================
# Cells of the tree are placed FIRM on rows, clear of the fixed tap cells.
# A west cell and its east twin are mirror images about the axis.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        lappend fixed_boxes [$inst getBBox]
    }
}

proc htree_row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMin] < $::htree_axis && [$box xMax] > $::htree_axis} {
            return $row
        }
    }
    error "asu_top_htree: no row crosses the axis at y [htree_um $y]"
}

proc htree_mirror {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# Left edge x of a cell in row, checked against the grid and the fixed cells
proc htree_check_site {row x width} {
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set pitch [$row getSpacing]
    if {($x - $origin) % $pitch} {
        error "asu_top_htree: x [htree_um $x] is off the site grid of [$row getName]"
    }
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        error "asu_top_htree: x [htree_um $x] is outside [$row getName]"
    }
    foreach fixed $::htree_fixed_boxes {
        if {[$fixed xMin] < $x + $width && [$fixed xMax] > $x && [$fixed yMin] < [$box yMax] && [$fixed yMax] > [$box yMin]} {
            error "asu_top_htree: a fixed cell sits at x [htree_um $x] in [$row getName]"
        }
    }
}

proc htree_place {name master_name row x orient} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "asu_top_htree: no cell $master_name"
    }
    htree_check_site $row $x [$master getWidth]
    if {[$block findInst $name] ne "NULL"} {
        error "asu_top_htree: $name exists already, so the tree was built before"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::htree_fixed_boxes [$inst getBBox]
    return $inst
}

# In these buffers the input's vertical bar lies at the left edge of its
# pin box and the output's at the right edge, so a cell whose input or
# output must sit on the axis is placed by that edge.
proc htree_output_offset {master_name} {
    set box [[[[ord::get_db] findMaster $master_name] findMTerm Y] getBBox]
    set width [[[ord::get_db_tech] findLayer M1] getWidth]
    return [expr {[$box xMax] - $width / 2}]
}

proc htree_input_offset {master_name} {
    set box [[[[ord::get_db] findMaster $master_name] findMTerm A] getBBox]
    set width [[[ord::get_db_tech] findLayer M1] getWidth]
    return [expr {[$box xMin] + $width / 2}]
}

set ::htree_axis $axis_x
set ::htree_fixed_boxes $fixed_boxes

# ============================================================================
# Tree cells
# ============================================================================
# One Vt, the one of the flops and the partitions' own trees. The feed
# meets the root's input on the axis, and each branch buffer drives its
# arms from an output on the axis.
set root_cell   BUFx24_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L
set tap_cell    BUFx16f_ASAP7_75t_L
set start_cell  BUFx16f_ASAP7_75t_L

set root_row [htree_row_at $root_y]
set root_x [expr {$axis_x - [htree_input_offset $root_cell]}]
set root [htree_place htree_root $root_cell $root_row $root_x [$root_row getOrient]]

set tap_width    [[[ord::get_db] findMaster $tap_cell] getWidth]
set start_width  [[[ord::get_db] findMaster $start_cell] getWidth]
foreach side {south north} {
    set row [htree_row_at [dict get $branch_y $side]]
    dict set branch_row $side $row
    set orient [$row getOrient]
    set x [expr {$axis_x - [htree_output_offset $branch_cell]}]
    dict set branch $side [htree_place htree_branch_$side $branch_cell $row $x $orient]

    # Taps at the row's west end, past its tap cell, and their twins
    set west_x [lindex [[$row getBBox] xMin]]
    foreach fixed $::htree_fixed_boxes {
        if {[$fixed yMin] == [[$row getBBox] yMin] && [$fixed xMin] == $west_x} {
            set west_x [$fixed xMax]
        }
    }
    foreach name [dict keys $tap_side] {
        if {[dict get $tap_side $name] ne $side} {
            continue
        }
        if {[dict get $tap_edge $name] eq "west"} {
            set x $west_x
            set cell_orient $orient
        } else {
            set x [expr {2 * $axis_x - $west_x - $tap_width}]
            set cell_orient [htree_mirror $orient]
        }
        dict set tap $name [htree_place htree_tap_$name $tap_cell $row $x $cell_orient]
        if {[dict get $tap_edge $name] eq "west"} {
            set x [expr {$west_x + $tap_width}]
        } else {
            set x [expr {2 * $axis_x - $west_x - $tap_width - $start_width}]
        }
        dict set launch $name [htree_place htree_launch_$name $start_cell $row $x $cell_orient]
    }
}

# ============================================================================
# Tree nets
# ============================================================================
proc htree_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSigType CLOCK
    return $net
}

set feed [$clk_port getNet]
set sinks [$feed getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
[$root findITerm A] connect $feed
set trunk [htree_net htree_trunk]
[$root findITerm Y] connect $trunk

set root_nets {}
foreach side {south north} {
    [[dict get $branch $side] findITerm A] connect $trunk
    set arm [htree_net htree_arm_$side]
    dict set arms $side $arm
    [[dict get $branch $side] findITerm Y] connect $arm
}
dict for {name inst} $tap {
    set arm [dict get $arms [dict get $tap_side $name]]
    [$inst findITerm A] connect $arm
    set net [htree_net tap_clk_$name]
    dict set tap_nets $name $net
    [$inst findITerm Y] connect $net
    [[$block findInst $name] findITerm clk] connect $net

    set inst [dict get $launch $name]
    [$inst findITerm A] connect $arm
    set net [htree_net launch_clk_$name]
    [$inst findITerm Y] connect $net
    dict set launch_net $name $net
    lappend root_nets $net
}

# ============================================================================
# Spine sinks
# ============================================================================
# A register whose output reaches a partition input, through logic but not
# through another register, launches into that partition and hangs from
# its arm. Every other register and every clock gate hangs from the tree
# in a tree for its region: the spine between the partitions, the
# channels and the hub east of them. The spine's and the channels' trees
# start from a buffer at the branch point of their half, in the rows next
# to the branch buffer with its input on the axis, and the same tree takes
# the same row in both halves.
#
# The hub under the notch lies 350 um and more from the branch points.
# Hung from them, its trees came 83 to 148 ps after the partitions'
# registers, which padding can't mend (run T6). Its trees start from the
# feed instead, at the root, in the rows next to the root's, so that
# their haul east through the channel begins one root, trunk and branch
# buffer earlier. One small buffer on the feed drives their start
# buffers, since the feed's driver is the port's: four start buffers on
# the feed itself made the taps 28 ps later.
set launch_owner [dict create]
set shared_launch [dict create]
foreach inst $partitions {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
            continue
        }
        set owner [[$db_pin getInst] getName]
        if {[dict exists $launch_owner $owner] && [dict get $launch_owner $owner] ne $name} {
            dict set shared_launch $owner 1
        }
        dict set launch_owner $owner $name
    }
}

set west_edge {}
set east_edge {}
set hub_edge {}
foreach inst $partitions {
    set box [$inst getBBox]
    if {[dict get $tap_edge [$inst getName]] eq "west"} {
        lappend west_edge [$box xMax]
    } else {
        lappend east_edge [$box xMin]
        lappend hub_edge [$box xMax]
    }
}
set west_edge [tcl::mathfunc::max {*}$west_edge]
set east_edge [tcl::mathfunc::min {*}$east_edge]
set hub_edge  [tcl::mathfunc::max {*}$hub_edge]

set hub_feed_cell BUFx4f_ASAP7_75t_L
set hub_feed_row [htree_row_at [expr {[[$root_row getBBox] yMin] - 3 * [[$root_row getSite] getHeight]}]]
set hub_feed [htree_place htree_hub_feed $hub_feed_cell $hub_feed_row \
    [expr {$axis_x - [htree_input_offset $hub_feed_cell]}] [$hub_feed_row getOrient]]
[$hub_feed findITerm A] connect $feed
set hub_feed_net [htree_net hub_clk_feed]
[$hub_feed findITerm Y] connect $hub_feed_net

# Rows from the branch row towards the root, or for the hub from the root
# row towards the side's half
set tree_rows {
    {spine free} 1 {spine gated} -1 {channel free} 2 {channel gated} -2 {hub free} 1 {hub gated} 2
}
set start [dict create]
proc htree_start {side region kind} {
    upvar start start root_nets root_nets tree_rows tree_rows arms arms branch_row branch_row \
        start_cell cell root_row root_row hub_feed_net hub_feed_net
    if {[dict exists $start $side "$region $kind"]} {
        return [[[dict get $start $side "$region $kind"] findITerm Y] getNet]
    }
    if {$region eq "hub"} {
        set row $root_row
        set source $hub_feed_net
        set toward [expr {$side eq "south" ? -1 : 1}]
    } else {
        set row [dict get $branch_row $side]
        set source [dict get $arms $side]
        set toward [expr {$side eq "south" ? 1 : -1}]
    }
    set row_height [[$row getSite] getHeight]
    set offset [dict get $tree_rows "$region $kind"]
    set start_row [htree_row_at [expr {[[$row getBBox] yMin] + $offset * $toward * $row_height}]]
    set suffix [expr {$kind eq "gated" ? "_gate" : ""}]
    set inst [htree_place htree_$region${suffix}_$side $cell $start_row \
        [expr {$::htree_axis - [htree_input_offset $cell]}] [$start_row getOrient]]
    [$inst findITerm A] connect $source
    set net [htree_net $region${suffix}_clk_$side]
    [$inst findITerm Y] connect $net
    dict set start $side "$region $kind" $inst
    lappend root_nets $net
    return $net
}

# Each clock gate drives a tree of its own, which an ICGx1 from synthesis
# drives with about 170 ps of slew. It is sized up to ICGx3 of its Vt.
proc htree_size_gate {inst} {
    set name [[$inst getMaster] getName]
    if {![string match ICGx1_* $name]} {
        return
    }
    set master [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} $name]]
    if {$master eq "NULL"} {
        error "asu_top_htree: no larger clock gate for $name"
    }
    $inst swapMaster $master
}

# Halves a list of {x y ...} items along the wider side of their spread
# until each part has at most limit items within size.
proc htree_split {items limit size} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && max($dx, $dy) <= $size} {
        return [list $items]
    }
    set items [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [htree_split [lrange $items 0 [expr {$half - 1}]] $limit $size] \
        [htree_split [lrange $items $half end] $limit $size]]
}

# A gate with many registers is cloned, so that each copy drives at most
# clone_limit registers near it without a tree of its own. Behind one gate
# and its tree, the packet parser's entries (65 registers) and the result
# register (136) came 64 to 87 ps after the partitions' registers, with
# every other gate of the hub padded to them (T5 layout, this script).
# Each copy takes the gate's enable and test enable. The registers are
# halved along the wider side of their spread until each share has at
# most clone_limit registers within clone_span. With the result
# registers in the spine strip, 16 registers of one gate spread over up
# to 54 um of the strip's height, and their clock pins read up to 84.9 ps
# of slew at TT on placement parasitics (limit 60; run T16, 230 pins over
# 60 ps, against one in T13g with the same gates in the hub).
set clone_limit 16
set ::htree_clone_span [expr {14 * $dbu}]
proc htree_clone_gate {inst limit} {
    set block [ord::get_db_block]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return {}
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match *DFF* $master] && ![string match SDF* $master]} {
            return {}
        }
        lappend loads [concat [htree_center [$iterm getBBox]] [list $iterm]]
    }
    if {![llength $loads]} {
        return {}
    }
    set groups [htree_split $loads $limit $::htree_clone_span]
    set copies [llength $groups]
    if {$copies <= 1} {
        return {}
    }
    set clones {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        set group [lindex $groups $copy]
        if {$copy == 0} {
            set gate $inst
        } else {
            set name "[$inst getName]_clone$copy"
            set gate [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$gate findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend clones [$gate findITerm CLK]
        }
        set x [expr {round([htree_mean [lmap load $group {lindex $load 0}]])}]
        set y [expr {round([htree_mean [lmap load $group {lindex $load 1}]])}]
        $gate setLocation [htree_clear_x $x $y] $y
        $gate setPlacementStatus PLACED
    }
    return $clones
}

set cloned 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        htree_size_gate $inst
        set clones [htree_clone_gate $inst $clone_limit]
        if {[llength $clones]} {
            lappend sinks {*}$clones
            incr cloned [llength $clones]
        }
    }
}
puts "asu_top_htree: $cloned clock gate copies for at most $clone_limit registers a gate"

# A launch register hangs from its partition's arm only where it lies
# beside that partition, within the partition's rows and half a channel
# beyond. The placer puts some far off: in run T15 the scan-chain
# registers of u_partition2 stood at the north edge (y 346 to 355 um,
# the chain ports' pins) and two read-data registers of u_partition1 at
# the south edge, 200 to 270 um from their taps. Hung from the arm, they
# came 120 to 180 ps after the partitions' registers (insertion 666.9 ps
# against 590) behind a tree wire of 494.7 ps slew. Such a register is
# clocked from its region's tree instead, which the tree stage balances
# to the partitions' mean as well.
set ::htree_launch_margin [expr {[$block getDbUnitsPerMicron] * 5}]
proc htree_beside_partition {name y} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [expr {$y >= [$box yMin] - $::htree_launch_margin && $y <= [$box yMax] + $::htree_launch_margin}]
}

set counts [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [htree_center [$iterm getBBox]] x y
    set side [expr {$y < $root_y ? "south" : "north"}]
    if {$x >= $hub_edge} {
        set region hub
    } elseif {$x > $west_edge && $x < $east_edge} {
        set region spine
    } else {
        set region channel
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        htree_size_gate $inst
        set net [htree_start $side $region gated]
        dict incr counts "gates, $region $side"
    } elseif {[dict exists $launch_owner [$inst getName]] && ![dict exists $shared_launch [$inst getName]]
              && [htree_beside_partition [dict get $launch_owner [$inst getName]] $y]} {
        set owner [dict get $launch_owner [$inst getName]]
        set net [dict get $launch_net $owner]
        dict incr counts "registers launching into $owner"
    } else {
        if {[dict exists $launch_owner [$inst getName]] && ![dict exists $shared_launch [$inst getName]]} {
            dict incr counts "registers launching into [dict get $launch_owner [$inst getName]], placed away from it"
        }
        set net [htree_start $side $region free]
        dict incr counts "registers, $region $side"
    }
    $iterm connect $net
}
dict for {group count} $counts {
    puts [format "asu_top_htree: %5d sinks, %s" $count $group]
}
if {[dict size $shared_launch]} {
    puts "asu_top_htree: [dict size $shared_launch] registers launch into more than one partition and stay on the branch trees"
}

# ============================================================================
# Hauls to the channels and the hub
# ============================================================================
# A tree outside the spine lies 200 um and more from its start buffer.
# CTS leaves its root wire unbuffered, so a chain of repeaters takes it
# there: along the axis to the root row (for the hub's trees, which start
# there, no distance), east through the channel, then to the tree's
# centroid. No partition lies under that path.
proc htree_insert_after {inst name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set output [$inst findITerm Y]
    set tree_net [$output getNet]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set haul_step [expr {120 * $dbu}]


dict for {side trees} $start {
    dict for {key inst} $trees {
        if {[lindex $key 0] eq "spine"} {
            continue
        }
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [htree_center [$iterm getBBox]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        set end_x [expr {$sum_x / $count}]
        set end_y [expr {$sum_y / $count}]
        lassign [$inst getLocation] start_x start_y
        set corners [list [list $start_x $start_y] [list $start_x $root_y] [list $end_x $root_y] [list $end_x $end_y]]
        set length [expr {abs($root_y - $start_y) + abs($end_x - $start_x) + abs($end_y - $root_y)}]
        set repeaters [expr {max(1, $length / $haul_step)}]

        # Farthest first, each new one right after the start buffer
        for {set index $repeaters} {$index >= 1} {incr index -1} {
            set distance [expr {$length * $index / $repeaters}]
            foreach {from to} [list {*}[lrange $corners 0 1] {*}[lrange $corners 1 2] {*}[lrange $corners 2 3]] {
                set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
                if {$distance <= $leg || $to eq [lindex $corners end]} {
                    set fraction [expr {$leg ? min(1.0, double($distance) / $leg) : 0.0}]
                    set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
                    set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
                    break
                }
                set distance [expr {$distance - $leg}]
            }
            set x [htree_clear_x $x $y]
            htree_insert_after $inst "[$inst getName]_haul$index" $x $y
        }
        puts [format "asu_top_htree: %-24s %2d repeaters over %s um" [$inst getName] $repeaters [htree_um $length]]
    }
}

# The gated trees' gates are grouped by place, at most six within 40 um,
# and each group has a buffer of its own on the tree's net, so no tree
# builder works on them. Built by CTS over the gates, the hub's gated tree
# drove its gates with up to 191 ps of slew at SS (T5 layout, this
# script). The groups are made by htree_split, above.

set group_cell BUFx4f_ASAP7_75t_L
set group_limit 6
set group_size [expr {40 * $dbu}]
set group_count 0
dict for {side trees} $start {
    dict for {key inst} $trees {
        if {[lindex $key 1] ne "gated"} {
            continue
        }
        set net [$block findNet "[lindex $key 0]_gate_clk_$side"]
        if {$net eq "NULL"} {
            error "asu_top_htree: no net [lindex $key 0]_gate_clk_$side"
        }
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    error "asu_top_htree: [$net getName] drives [[$iterm getInst] getName], not a clock gate"
                }
                lappend items [concat [htree_center [$iterm getBBox]] [list $iterm]]
            }
        }
        set index 0
        foreach group [htree_split $items $group_limit $group_size] {
            set name "[$net getName]_group$index"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $group_cell] htree_$name]
            set group_net [htree_net $name]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $group_net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            set x [expr {round([htree_mean [lmap item $group {lindex $item 0}]])}]
            set y [expr {round([htree_mean [lmap item $group {lindex $item 1}]])}]
            $buffer setLocation [htree_clear_x $x $y] $y
            $buffer setPlacementStatus PLACED
            incr index
        }
        incr group_count $index
        set position [lsearch -exact $root_nets $net]
        if {$position >= 0} {
            set root_nets [lreplace $root_nets $position $position]
        }
        puts [format "asu_top_htree: %-24s %3d gates in %2d groups" [$net getName] [llength $items] $index]
    }
}

# Nets behind the clock gates get trees only if CTS is given them. A
# gate with a few registers drives them itself, which saves the two
# buffer levels that CTS would put under it.
set gate_fanout 20
set gated_nets {}
set pending {}
dict for {side trees} $start {
    dict for {key inst} $trees {
        if {[lindex $key 1] eq "gated"} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output eq "NULL"} {
                continue
            }
            if {[llength [$output getITerms]] > $gate_fanout + 1} {
                lappend gated_nets $output
            }
            lappend pending $output
        } elseif {[string match BUF* $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

# ============================================================================
# Legalization
# ============================================================================
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# ============================================================================
# Pre-routes
# ============================================================================
# The trunk and the feed run on M7 and the arms on M6. The router is given
# guides for the tree nets alone, so it routes them and only them, with
# its own pin access. Their wires are then marked FIXED, so that later
# routing keeps them.
#
# The planned layer is guided as one strip through the driver's pin, with
# a bridge one layer down from each load to it. Guided over the whole
# span, the trunk was routed from the root to the south branch and on
# from there to the north one (M7 273.5 um for a 183 um span), which made
# the north taps 29 ps late once routed (run T11).
proc htree_guides {net layer_name} {
    set tech [ord::get_db_tech]
    set top [$tech findLayer $layer_name]
    set bloat [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$geometry getTechLayer] getRoutingLevel]]
        if {[$iterm isOutputSignal]} {
            set driver [lrange [lindex $boxes end] 0 3]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getRoutingLevel]]
        set driver [lrange [lindex $boxes end] 0 3]
    }
    set span [list {*}[lrange [lindex $boxes 0] 0 3]]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2 level
        set span [list [expr {min([lindex $span 0], $x1)}] [expr {min([lindex $span 1], $y1)}] \
            [expr {max([lindex $span 2], $x2)}] [expr {max([lindex $span 3], $y2)}]]
        for {set stack $level} {$stack <= [$top getRoutingLevel]} {incr stack} {
            set layer [$tech findRoutingLayer $stack]
            set above [$tech findRoutingLayer [expr {min($stack + 1, [$top getRoutingLevel])}]]
            odb::dbGuide_create $net $layer $above \
                [odb::Rect -args [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]] 0
        }
    }

    # Strip through the driver, bridges to it one layer down
    lassign $span span_x1 span_y1 span_x2 span_y2
    lassign $driver driver_x1 driver_y1 driver_x2 driver_y2
    set below [$tech findRoutingLayer [expr {[$top getRoutingLevel] - 1}]]
    set vertical [expr {[$top getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set strip [list $driver_x1 $span_y1 $driver_x2 $span_y2]
    } else {
        set strip [list $span_x1 $driver_y1 $span_x2 $driver_y2]
    }
    lassign $strip x1 y1 x2 y2
    odb::dbGuide_create $net $top $top \
        [odb::Rect -args [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]] 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$vertical} {
            set x1 [expr {min($x1, $driver_x1)}]
            set x2 [expr {max($x2, $driver_x2)}]
        } else {
            set y1 [expr {min($y1, $driver_y1)}]
            set y2 [expr {max($y2, $driver_y2)}]
        }
        odb::dbGuide_create $net $below $top \
            [odb::Rect -args [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]] 0
    }
}

# The router writes ROUTED paths. Each wire is decoded and encoded again
# with every path FIXED. The decoder can't hand a patch rectangle to Tcl,
# so patches are read from the raw wire, where a patch is opcode 14
# followed by its four offsets.
proc htree_wire_steps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "asu_top_htree: [$net getName] was not routed"
    }
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            set offsets {}
            foreach operand {0 1 2 3} {
                lappend offsets [$wire getData [expr {$index + $operand}]]
            }
            lappend patches $offsets
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 {lappend steps [list path [$decoder getLayer]]}
            4 {lappend steps [list point {*}[$decoder getPoint]]}
            5 {lappend steps [list point {*}[$decoder getPoint_ext]]}
            6 {lappend steps [list via [$decoder getVia]]}
            7 {lappend steps [list tech_via [$decoder getTechVia]]}
            8 {
                if {![llength $patches]} {
                    error "asu_top_htree: [$net getName] decodes more patches than its raw wire holds"
                }
                lappend steps [list rect {*}[lindex $patches 0]]
                set patches [lrange $patches 1 end]
            }
            9 {lappend steps [list iterm [$decoder getITerm]]}
            10 {lappend steps [list bterm [$decoder getBTerm]]}
            default {error "asu_top_htree: [$net getName] holds wire opcode $opcode, which is not copied"}
        }
    }
    if {[llength $patches]} {
        error "asu_top_htree: [$net getName] holds patches that the decoder does not show"
    }
    return $steps
}

# Raw wire with the wire type of each path left out
proc htree_raw_wire {net} {
    set wire [$net getWire]
    set raw {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [$wire getOpcode $index]
        if {($opcode & 31) == 0} {
            set opcode [expr {$opcode & ~0x60}]
        }
        lappend raw $opcode [$wire getData $index]
    }
    return $raw
}

proc htree_fix_wire {net} {
    set steps [htree_wire_steps $net]
    set before [htree_raw_wire $net]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set args [lassign $step kind]
        switch -- $kind {
            path     {$encoder newPath [lindex $args 0] FIXED}
            point    {$encoder addPoint {*}$args}
            via      {$encoder addVia {*}$args}
            tech_via {$encoder addTechVia {*}$args}
            rect     {$encoder addRect {*}$args}
            iterm    {$encoder addITerm {*}$args}
            bterm    {$encoder addBTerm {*}$args}
        }
    }
    $encoder end
    $net setWireType FIXED
    if {[htree_raw_wire $net] ne $before} {
        error "asu_top_htree: the FIXED copy of the wire of [$net getName] differs from the routed one"
    }
}

# Wire length of a net on each layer, dbu
proc htree_layer_lengths {net} {
    set lengths [dict create]
    set layer ""
    set last {}
    foreach step [htree_wire_steps $net] {
        set args [lassign $step kind]
        switch -- $kind {
            path {
                set layer [lindex $args 0]
                set last {}
            }
            point {
                lassign $args x y
                if {[llength $last]} {
                    set length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    dict incr lengths [$layer getName] $length
                }
                set last [list $x $y]
            }
            via - tech_via {
                set via [lindex $args 0]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
        }
    }
    return $lengths
}

set routed_nets [list $feed $trunk]
set route_layer [dict create [$feed getName] M7 [$trunk getName] M7]
foreach side {south north} {
    lappend routed_nets [dict get $arms $side]
    dict set route_layer [[dict get $arms $side] getName] M6
}
dict for {name net} $tap_nets {
    lappend routed_nets $net
    dict set route_layer [$net getName] M4
}
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        error "asu_top_htree: [$net getName] has route guides before the pre-route"
    }
}
foreach net $routed_nets {
    htree_guides $net [dict get $route_layer [$net getName]]
}
# The flow clears MIN_ROUTING_LAYER and MAX_ROUTING_LAYER before this
# stage, so the range comes in ASU_ROUTING_LAYERS.
set_routing_layers -signal $::env(ASU_ROUTING_LAYERS)
detailed_route -droute_end_iter 20 -verbose 0
foreach net $routed_nets {
    htree_fix_wire $net
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set lengths [htree_layer_lengths $net]
    set text {}
    dict for {layer length} $lengths {
        lappend text "$layer [htree_um $length]"
    }
    puts [format "asu_top_htree: %-28s %s um" [$net getName] [join $text {, }]]
    # The planned layer must carry the net's span, the short hops to
    # its pins aside
    set planned [dict get $route_layer [$net getName]]
    set span [$net getTermBBox]
    set span [expr {max([$span dx], [$span dy])}]
    if {$planned ne "M4" && (![dict exists $lengths $planned] || [dict get $lengths $planned] < 0.9 * $span)} {
        error "asu_top_htree: [$net getName] runs mainly off $planned"
    }
    # Placement parasitics don't see a detour, so it is caught here
    if {$planned ne "M4" && [dict get $lengths $planned] > 1.05 * $span + 2 * $dbu} {
        error "asu_top_htree: [$net getName] has [htree_um [dict get $lengths $planned]] um on $planned for a span of [htree_um $span] um"
    }
    $net setDoNotTouch 1
}
foreach inst [concat $root $hub_feed [dict values $branch] [dict values $tap]] {
    $inst setDoNotTouch 1
}

# ============================================================================
# Spine trees
# ============================================================================
# CTS builds trees from the listed nets only, so the pre-routed tree above
# them is left as it stands. Gated nets are listed too, or their
# registers would hang from the gate unbuffered.
set ::htree [dict create \
    root_nets $root_nets gated_nets $gated_nets routed_nets $routed_nets \
    taps [dict keys $tap] arms $arms tap_side $tap_side start $start launch $launch \
    axis $axis_x root_y $root_y branch_y $branch_y]
# CTS splits the list at white space and looks each name up as written,
# so the names go joined, with their escapes, and unquoted.
set cts_nets {}
foreach net [concat $root_nets $gated_nets] {
    lappend cts_nets [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $cts_nets " "]]]
puts "asu_top_htree: [llength $root_nets] spine tree roots and [llength $gated_nets] gated nets go to CTS"

# ============================================================================
# Matching the partitions' insertion delay
# ============================================================================
# Called from the POST_CTS_TCL hook with clocks propagated. A partition's
# registers see the tap's arrival plus the partition's own mean register
# latency, read from the file named by ASU_PARTITION_CLOCK: its mean late
# arrival at the slow corner and early arrival at the fast corner, as the
# spine's registers are measured here (asu_partition_views.tcl). Each spine tree
# whose mean register arrival at the slow corner falls short of that is
# padded with delay buffers between its start buffer and the tree.

# Registers under a net, through buffers, inverters and clock gates
proc htree_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

# Late arrival at the slow corner and early arrival at the fast corner, ps
proc htree_arrivals {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        lappend late [get_property $sta_pin arrival_max_rise]
        lappend early [get_property $sta_pin arrival_min_rise]
    }
    return [list $late $early]
}


proc htree_partition_latency {} {
    if {![info exists ::env(ASU_PARTITION_CLOCK)] || ![file exists $::env(ASU_PARTITION_CLOCK)]} {
        error "asu_top_htree: ASU_PARTITION_CLOCK must name the partition's clock latency file"
    }
    source $::env(ASU_PARTITION_CLOCK)
    if {![info exists asu_partition_late_early]} {
        error "asu_top_htree: $::env(ASU_PARTITION_CLOCK) gives no late and early latency (views of an older flow)"
    }
    foreach corner {slow fast} {
        if {![dict exists $asu_partition_late_early $corner] || [llength [dict get $asu_partition_late_early $corner]] != 2} {
            error "asu_top_htree: $::env(ASU_PARTITION_CLOCK) gives no $corner late and early latency"
        }
    }
    # The slow corner's late and the fast corner's early mean, as the
    # spine's registers are measured
    return [dict create \
        slow [lindex [dict get $asu_partition_late_early slow] 0] \
        fast [lindex [dict get $asu_partition_late_early fast] 1]]
}

# Tap arrivals and the partitions' mean register arrival at each corner
proc htree_partition_targets {} {
    set latency [htree_partition_latency]
    set pins {}
    foreach name [dict get $::htree taps] {
        lappend pins $name/clk
    }
    lassign [htree_arrivals $pins] late early
    return [list $pins $late $early \
        [expr {[htree_mean $late] + [dict get $latency slow]}] \
        [expr {[htree_mean $early] + [dict get $latency fast]}]]
}

# Every spine tree by the name of its start buffer
proc htree_trees {} {
    set trees {}
    dict for {side kinds} [dict get $::htree start] {
        dict for {kind inst} $kinds {
            dict set trees [$inst getName] $inst
        }
    }
    dict for {name inst} [dict get $::htree launch] {
        dict set trees [$inst getName] $inst
    }
    return $trees
}

proc htree_tree_registers {inst} {
    set first [[$inst findITerm Y] getNet]
    return [htree_registers $first]
}

# The first pad of a tree comes with a driver of the start buffer's size,
# so that the small pads never drive the tree's root wire.
proc htree_add_pad {start index} {
    if {$index == 1} {
        htree_insert_after $start "[$start getName]_drive" {*}[$start getLocation]
    }
    set buffer [htree_insert_after $start "[$start getName]_pad$index" {*}[$start getLocation]]
    $buffer swapMaster [[ord::get_db] findMaster $::htree_pad_cell]
    return $buffer
}

# A clock gate is padded at its clock input, one pad after another, each
# new one next to the gate; a leaf buffer at its input likewise.
proc htree_add_input_pad {inst pin_name index} {
    set block [ord::get_db_block]
    set clock [$inst findITerm $pin_name]
    set net [$clock getNet]
    set name "[$inst getName]_pad$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::htree_pad_cell] $name]
    set pad_net [odb::dbNet_create $block ${name}_clk]
    $pad_net setSigType CLOCK
    $clock disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    $clock connect $pad_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc htree_add_gate_pad {gate index} {
    return [htree_add_input_pad $gate CLK $index]
}

# Clock gates below a tree's start buffer, through buffers
proc htree_tree_gates {inst} {
    set gates {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates $sink
            } elseif {[string match BUF* $master]} {
                lappend pending [[$sink findITerm Y] getNet]
            }
        }
    }
    return $gates
}

# What is padded: each ungated tree at its start buffer, and each clock
# gate of a gated tree at the gate, since the gates' own trees differ in
# depth. Hung from one start buffer, the hub's gates spread from 478 to
# 597 ps at SS (T5 layout with the H-tree of this script).
proc htree_pad_units {} {
    set units [dict create]
    dict for {name inst} [htree_trees] {
        if {[string match *_gate_* $name]} {
            foreach gate [htree_tree_gates $inst] {
                dict set units [$gate getName] [list gate $gate]
            }
        } else {
            dict set units $name [list tree $inst]
        }
    }
    return $units
}

# Leaf buffers of an ungated tree: buffers below its start buffer whose
# loads are registers alone (the tree builder's dummy loads aside: in run
# T22b the hub's early leaf drove six registers and an INVx3 dummy load)
proc htree_tree_leaves {inst} {
    set leaves {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {![string match BUF* [[$sink getMaster] getName]]} {
                continue
            }
            set output [[$sink findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set buffers 0
            set registers 0
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set master [[$load getInst] getMaster]
                if {[regexp {^(BUF|INV)} [$master getName]]} {
                    # The tree builder's dummy loads (buffers and
                    # inverters) drive no net
                    set below [[[$load getInst] findITerm Y] getNet]
                    if {$below ne "NULL" && [llength [$below getITerms]] > 1} {
                        incr buffers
                    }
                } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    incr registers
                } else {
                    incr buffers
                }
            }
            if {$registers && !$buffers} {
                lappend leaves $sink
            } else {
                lappend pending $output
            }
        }
    }
    return $leaves
}

# Pads go in until every unit's mean arrival is within the tolerance of
# the target. The second pad of a unit measures its delay per pad, and
# the rest are counted from it. A unit is a tree at its start buffer, a
# clock gate at its clock input or a leaf buffer at its input.
proc htree_unit_registers {kind inst} {
    switch -- $kind {
        gate    { return [htree_registers [[$inst findITerm GCLK] getNet]] }
        leaf    { return [htree_registers [[$inst findITerm Y] getNet]] }
        default { return [htree_tree_registers $inst] }
    }
}

proc htree_pad_rounds {units what tolerance} {
    set registers [dict create]
    set pads [dict create]
    set pad_delay [dict create]
    dict for {name unit} $units {
        lassign $unit kind inst
        set pins [htree_unit_registers $kind $inst]
        if {![llength $pins]} {
            error "asu_top_htree: $name drives no register"
        }
        dict set registers $name $pins
        dict set pads $name 0
        dict set pad_delay $name 0.0
    }

    set last_mean [dict create]
    set last_added [dict create]
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        lassign [htree_partition_targets] tap_pins tap_late tap_early target
        set wanted [dict create]
        set late 0
        dict for {name unit} $units {
            set mean [htree_mean [lindex [htree_arrivals [dict get $registers $name]] 0]]
            if {[dict exists $last_added $name] && [dict get $last_added $name] && [dict get $pads $name] > [dict get $last_added $name]} {
                set measured [expr {($mean - [dict get $last_mean $name]) / [dict get $last_added $name]}]
                if {$measured > 1.0} {
                    dict set pad_delay $name $measured
                }
            }
            dict set last_mean $name $mean
            dict set last_added $name 0
            set short [expr {$target - $mean}]
            if {[lindex $unit 0] ne "leaf" || $short > $tolerance || [dict get $pads $name]} {
                puts [format "asu_top_htree: round %d %-28s mean %6.1f ps, target %6.1f ps, %2d pads" \
                    $round $name $mean $target [dict get $pads $name]]
            }
            if {$short > $tolerance && [dict get $pad_delay $name] == 0.0} {
                dict set wanted $name 1
            } elseif {$short > $tolerance} {
                dict set wanted $name [expr {max(1, int($short / [dict get $pad_delay $name]))}]
            } elseif {$short < -$tolerance} {
                incr late
                if {[lindex $unit 0] ne "leaf"} {
                    puts "asu_top_htree: $name is later than the partitions, which pads can't mend"
                }
            }
        }
        puts [format "asu_top_htree: %s round %d: %d of %d units short of %.1f ps by over %.1f ps, %d later by over that" \
            $what $round [dict size $wanted] [dict size $units] $target $tolerance $late]
        if {![dict size $wanted]} {
            break
        }
        if {$round == 8} {
            error "asu_top_htree: the $what are still short of the partitions' latency after padding"
        }
        dict for {name count} $wanted {
            lassign [dict get $units $name] kind inst
            for {set pad 0} {$pad < $count} {incr pad} {
                dict incr pads $name
                switch -- $kind {
                    gate    { htree_add_gate_pad $inst [dict get $pads $name] }
                    leaf    { htree_add_input_pad $inst A [dict get $pads $name] }
                    default { htree_add_pad $inst [dict get $pads $name] }
                }
            }
            dict set last_added $name $count
        }
    }
    return $pads
}

# The trees and gates are padded to the target first. The leaves of the
# ungated trees are then padded one by one: in run T22a's tree stage one
# leaf of the hub's north tree (6 registers) stood 30 ps ahead of the
# tree's other 21 leaves, and in T20d the hub's earliest register (434.5
# ps at SS, against a tree mean of 468.3) bounded the flat setup skew at
# 107.3 ps against 100.
proc htree_pad_trees {} {
    set ::htree_pad_cell BUFx2_ASAP7_75t_L
    set tolerance 10.0
    set units [htree_pad_units]
    set pads [htree_pad_rounds $units "spine trees" $tolerance]

    set leaf_units [dict create]
    dict for {name unit} $units {
        lassign $unit kind inst
        if {$kind ne "tree"} {
            continue
        }
        foreach leaf [htree_tree_leaves $inst] {
            dict set leaf_units [$leaf getName] [list leaf $leaf]
        }
    }
    puts "asu_top_htree: [dict size $leaf_units] leaf buffers under the ungated trees"
    set leaf_pads [htree_pad_rounds $leaf_units "leaves" $tolerance]

    detailed_placement
    estimate_parasitics -placement
    set block [ord::get_db_block]
    dict for {name inst} [htree_trees] {
        $inst setDoNotTouch 1
    }
    dict for {name unit} [dict merge $units $leaf_units] {
        set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : [dict get $leaf_pads $name]}]
        for {set pad 1} {$pad <= $count} {incr pad} {
            [$block findInst "${name}_pad$pad"] setDoNotTouch 1
        }
        if {[lindex $unit 0] eq "tree" && $count} {
            [$block findInst "${name}_drive"] setDoNotTouch 1
        }
    }
    set ::htree_gate_pads 0
    dict for {name unit} $units {
        if {[lindex $unit 0] eq "gate"} {
            incr ::htree_gate_pads [dict get $pads $name]
        }
    }
    set ::htree_leaf_pads 0
    set ::htree_padded_leaves 0
    dict for {name count} $leaf_pads {
        incr ::htree_leaf_pads $count
        if {$count} {
            incr ::htree_padded_leaves
        }
    }
}

# ============================================================================
# Tree report
# ============================================================================
proc htree_report {file_name} {
    set latency [htree_partition_latency]
    lassign [htree_partition_targets] tap_pins tap_late tap_early target_slow target_fast
    set report [open $file_name w]

    puts $report "Tap arrivals, ps (slow: late arrival, fast: early arrival)"
    puts $report [format "%-22s  %8s  %8s" pin slow fast]
    foreach pin $tap_pins late $tap_late early $tap_early {
        puts $report [format "%-22s  %8.1f  %8.1f" $pin $late $early]
    }
    set spread_slow [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late]}]
    set spread_fast [expr {[tcl::mathfunc::max {*}$tap_early] - [tcl::mathfunc::min {*}$tap_early]}]
    puts $report [format "%-22s  %8.1f  %8.1f  (limit 15.0)" "spread" $spread_slow $spread_fast]
    foreach corner {slow fast} spread [list $spread_slow $spread_fast] {
        if {$spread > 15.0} {
            puts $report "tap spread at the $corner corner is over the limit"
        }
    }
    puts $report ""

    puts $report [format "Partition register latency from %s: slow %s ps late, fast %s ps early" \
        $::env(ASU_PARTITION_CLOCK) [dict get $latency slow] [dict get $latency fast]]
    puts $report [format "Partition registers, mean arrival: slow %.1f ps, fast %.1f ps" $target_slow $target_fast]
    puts $report ""

    puts $report "Spine register arrivals, ps"
    puts $report [format "%-28s  %6s  %4s  %8s  %8s  %8s  %8s  %8s" tree sinks pads "slow min" "mean" "max" "fast mean" "slow diff"]
    set all_late {}
    set all_early {}
    dict for {name inst} [htree_trees] {
        set pins [htree_tree_registers $inst]
        lassign [htree_arrivals $pins] late early
        lappend all_late {*}$late
        lappend all_early {*}$early
        set pads 0
        while {[[ord::get_db_block] findInst "${name}_pad[expr {$pads + 1}]"] ne "NULL"} {
            incr pads
        }
        puts $report [format "%-28s  %6d  %4d  %8.1f  %8.1f  %8.1f  %8.1f  %+8.1f" $name [llength $pins] $pads \
            [tcl::mathfunc::min {*}$late] [htree_mean $late] [tcl::mathfunc::max {*}$late] \
            [htree_mean $early] [expr {[htree_mean $late] - $target_slow}]]
    }
    if {[info exists ::htree_gate_pads]} {
        puts $report [format "Pads at the clock gates of the gated trees: %d" $::htree_gate_pads]
    }
    if {[info exists ::htree_leaf_pads]} {
        puts $report [format "Pads at the leaf buffers of the ungated trees: %d on %d leaves" $::htree_leaf_pads $::htree_padded_leaves]
    }
    puts $report [format "%-28s  %6d  %4s  %8.1f  %8.1f  %8.1f  %8.1f  %+8.1f" "all spine registers" [llength $all_late] "" \
        [tcl::mathfunc::min {*}$all_late] [htree_mean $all_late] [tcl::mathfunc::max {*}$all_late] \
        [htree_mean $all_early] [expr {[htree_mean $all_late] - $target_slow}]]
    puts $report ""

    # Insertion and skew across both levels count the partitions at their
    # mean, since their own spread is not known here.
    set top_late [concat $all_late [list $target_slow]]
    puts $report [format "Insertion delay, slow: %.1f ps (limit 590)" [tcl::mathfunc::max {*}$top_late]]
    puts $report [format "Skew, slow, spine registers and partition mean: %.1f ps (limit 100)" \
        [expr {[tcl::mathfunc::max {*}$top_late] - [tcl::mathfunc::min {*}$top_late]}]]
    puts $report ""

    # Clock slew at the slow corner, on the tree's pins and the clock pins
    set worst_tree 0.0
    set worst_sink 0.0
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {[string match *DFF* $master] || [string match SDF* $master]} {
                set worst_sink [expr {max($worst_sink, $slew)}]
                continue
            }
            set worst_tree [expr {max($worst_tree, $slew)}]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master] || [string match ICG* $master])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    puts $report [format "Worst slow-corner slew: register clock pins %.1f ps, other tree pins %.1f ps" $worst_sink $worst_tree]
    close $report
    puts "asu_top_htree: $file_name"
    puts [exec cat $file_name]
}
