# ============================================================================
# asu_top_clock_split.tcl : far clock sinks onto a sibling leaf buffer
# ============================================================================
# Sourced by asu_top_cts_finish.tcl once the tree stands, ahead of timing
# repair, so that hold is repaired around the moved sinks. The tree
# builder's sink clustering left a few register clock pins far from their
# leaf buffer: in run T11 the leaf clkbuf_leaf_22_launch_clk_u_partition2
# drove registers from y = 38 um to y = 187 um, and its far pins read
# 109.4 and 77.2 ps of slew at TT with placement parasitics, against
# sign-off's clock-pin limit of 60 ps. Run before detailed routing instead
# (T11), the split made one register's clock earlier after hold repair,
# and hold failed there by 20.9 ps at SS.
#
# A register clock pin that the tree builder left on a net of an upper
# level, among the inputs of other clock buffers, sees that net's whole
# load: in run T12n u_spine/partition_rd_data[23] lay 49.5 um from such a
# driver with eight buffers on its net, and read 85.8 ps at TT at sign-off
# (S8). On such nets the limit is asu_split_trunk_distance.
#
# For each net driven by a clock buffer, the register clock pins that
# lie more than that distance from the buffer are grouped (each group
# within asu_split_group of its first pin) and moved to a copy of the leaf
# buffer placed at the group's centre and driven from the leaf buffer's
# own input net, so that the group keeps the leaf's number of stages. The
# new buffers are legalized with every other cell locked. Where global
# routes exist, the changed nets are routed again in incremental mode.

set asu_split_distance       60.0
set asu_split_trunk_distance 20.0
set asu_split_group          30.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc asu_split_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ============================================================================
# Leaf buffers away from their registers
# ============================================================================
# The tree builder placed all 22 leaf buffers of the hub's north tree in
# the row above the east channel (y = 182.79 um), 51 to 57 um south of
# their registers under the notch (run T18): its clustered sinks stood in
# one row at y = 182.7 um (CTS-0024, a sink region of height 0). The far
# pins of one such leaf read 67.3 ps of slew at TT at sign-off, against
# the 60 ps limit on register clock pins, and its other leaves 53 ps. A
# leaf buffer whose loads are all registers and whose registers' centre
# lies more than asu_leaf_move_distance from it is moved to that centre,
# so that the long wire runs on its input net, which carries one load and
# no clock pin. The moved buffers are legalized below with the split
# buffers, every other cell locked.
set asu_leaf_move_distance 15.0
set ::asu_leaf_moved {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [string match ICG* [$master getName]]} {
                set leaf 0
            }
            lappend sinks $iterm
        }
    }
    if {!$leaf || $driver eq "" || ![llength $sinks] || [llength [$net getBTerms]]} {
        continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [asu_split_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [asu_split_xy $driver] driver_x driver_y
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
    if {$distance <= $asu_leaf_move_distance} {
        continue
    }
    if {[grt::have_routes]} {
        error "asu_top_clock_split: leaf [$buffer getName] would move on a globally routed database"
    }
    lassign [$buffer getLocation] x y
    $buffer setLocation [expr {$x + $centre_x - $driver_x}] [expr {$y + $centre_y - $driver_y}]
    $buffer setPlacementStatus PLACED
    lappend ::asu_leaf_moved $buffer
    puts [format "asu_top_clock_split: leaf %s moved %.1f um to the centre of its %d registers" \
        [$buffer getName] $distance [llength $sinks]]
}
puts "asu_top_clock_split: [llength $::asu_leaf_moved] leaf buffers over $asu_leaf_move_distance um from their registers' centre moved"

# ============================================================================
# Registers on upper levels
# ============================================================================
# A register clock pin that the tree builder hung on a net of an upper
# level, among the inputs of other clock buffers, skips the stages below
# it: in run T20d u_spine/partition_rd_data[794] hung on the second level
# of htree_launch_u_partition3's tree (moved by the far-sink split below
# to a copy of that level's buffer) and its clock came 393.6 ps late at
# SS, against 427.7 to 476.5 ps for the leaves of the spine's other trees
# and 448 to 503 ps for the partitions' registers. With the SDC's derates
# that pair read 164.7 ps of hold skew flat, against 100 ps. Each such pin
# moves to the leaf net under that net whose driver lies nearest to it,
# so that it gets a leaf's number of stages; the far-sink split below then
# treats it as any other leaf's pin.
proc asu_split_is_buffer {iterm} {
    return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}

# A buffer whose output drives something; the tree builder's dummy loads
# drive no net.
proc asu_split_drives {iterm} {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            return 1
        }
    }
    return [llength [[$output getNet] getBTerms]]
}

proc asu_split_is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Leaf nets under a net, through buffers: nets whose loads are registers alone
proc asu_split_leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        set other 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[asu_split_is_buffer $iterm]} {
                if {[asu_split_drives $iterm]} {
                    lappend below [[[$iterm getInst] findITerm Y] getNet]
                }
            } elseif {![asu_split_is_register $iterm]} {
                set other 1
            }
        }
        if {![llength $below] && !$other && $current ne $net} {
            lappend leaves $current
        }
        lappend pending {*}$below
    }
    return $leaves
}

set ::asu_split_lifted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[asu_split_is_buffer $iterm]} {
                incr buffers [asu_split_drives $iterm]
            } elseif {[asu_split_is_register $iterm]} {
                lappend registers $iterm
            }
        }
    }
    if {$driver eq "" || !$buffers || ![llength $registers] || ![asu_split_is_buffer $driver]} {
        continue
    }
    set leaves [asu_split_leaf_nets $net]
    if {![llength $leaves]} {
        error "asu_top_clock_split: [$net getName] drives registers and buffers but no leaf net lies under it"
    }
    if {[grt::have_routes]} {
        error "asu_top_clock_split: [$net getName] would lose register pins on a globally routed database"
    }
    foreach iterm $registers {
        lassign [asu_split_xy $iterm] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            foreach candidate [$leaf getITerms] {
                if {[$candidate isOutputSignal]} {
                    lassign [asu_split_xy $candidate] leaf_x leaf_y
                    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
        }
        $iterm disconnect
        $iterm connect $best
        lappend ::asu_split_lifted [list [[$iterm getInst] getName] [$net getName] [$best getName]]
        puts [format "asu_top_clock_split: %s moves from %s to the leaf net %s, %.1f um from its driver" \
            [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}
puts "asu_top_clock_split: [llength $::asu_split_lifted] register clock pins on upper levels moved to leaf nets"

# ============================================================================
# Far sinks
# ============================================================================
set ::asu_split_plan {}
set far_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [asu_split_xy $driver] driver_x driver_y
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    set limit [expr {$buffers >= 2 ? $asu_split_trunk_distance : $asu_split_distance}]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [asu_split_xy $iterm] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance > $limit} {
            lappend far [list $iterm $x $y]
            incr far_sinks
        }
    }
    # Groups: each within asu_split_group of its first pin
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink iterm x y
            if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $asu_split_group} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend ::asu_split_plan [list $net [$driver getInst] $group]
        set far $rest
    }
}
puts "asu_top_clock_split: $far_sinks register clock pins over $asu_split_distance um from\
    their leaf buffer, or $asu_split_trunk_distance um on an upper level, in [llength $::asu_split_plan] groups"
if {![llength $::asu_split_plan] && ![llength $::asu_leaf_moved]} {
    return
}

# ============================================================================
# Sibling buffers
# ============================================================================
set routed [grt::have_routes]
if {$routed} {
    global_route -start_incremental
}

set ::asu_split_new {}
set ::asu_split_nets {}
set index 0
foreach plan $::asu_split_plan {
    lassign $plan leaf leaf_buffer group
    set parent [[$leaf_buffer findITerm A] getNet]
    if {$parent eq "NULL"} {
        error "asu_top_clock_split: [$leaf_buffer getName] has no input net"
    }
    set name  [format "clkbuf_split_%d_%s" $index [$leaf_buffer getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net    [odb::dbNet_create $block [format "clknet_split_%d_%s" $index [$leaf getName]]]
    if {$buffer eq "NULL" || $net eq "NULL"} {
        error "asu_top_clock_split: $name or its net exists already"
    }
    incr index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    set names {}
    foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend names [[$iterm getInst] getName]
    }
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    lappend ::asu_split_new $buffer
    lappend ::asu_split_nets $leaf $parent $net
    puts "asu_top_clock_split: $name takes [llength $group] pins of [$leaf getName]: [join $names { }]"
}
global_connect

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [concat $::asu_split_new $::asu_leaf_moved] $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach buffer [concat $::asu_leaf_moved $::asu_split_new] {
    lassign [$buffer getLocation] x y
    puts [format "asu_top_clock_split: %s at %.3f %.3f um" [$buffer getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {$routed} {
    global_route -end_incremental
    if {![grt::have_routes]} {
        error "asu_top_clock_split: no global routes after the incremental route"
    }
}
