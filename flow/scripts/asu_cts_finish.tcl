# ============================================================================
# asu_cts_finish.tcl : macro clock pins onto the tree, then repair
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Leaf nets of the free tree
# ============================================================================
# A leaf net is reached from the clock port through clock buffers alone and
# drives at least one register. Nets behind a clock gate are not leaves,
# and the tree's dummy loads drive no net.
proc free_leaf_nets {block} {
    set leaves {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "asu_cts_finish: net [$net getName] has no driver"
}

# ============================================================================
# Macro clock pins
# ============================================================================
# Each macro gets a copy of the leaf buffer nearest its clock pins, placed
# beside them and driven from that buffer's input net, so the macro is
# clocked with the registers around it. Hung on the leaf net itself, the
# macro's pins and the wire to them slowed the leaf (run P9: two register
# clock pins at 67.8 ps of slew at TT against 60 ps).
set dbu [$block getDbUnitsPerMicron]
set leaves [free_leaf_nets $block]
if {![llength $leaves]} {
    error "asu_cts_finish: the clock tree has no leaf net"
}
set leaf_places {}
foreach net $leaves {
    lappend leaf_places [list $net {*}[net_driver_location $net]]
}

set macro_pins [dict create]
foreach pin $::asu_macro_clock_pins {
    lassign $pin inst_name pin_name
    dict lappend macro_pins $inst_name $pin_name
}

set macro_buffers {}
dict for {inst_name pin_names} $macro_pins {
    set macro [$block findInst $inst_name]
    set iterms {}
    set pin_x 0
    set pin_y 0
    foreach pin_name $pin_names {
        set iterm [$macro findITerm $pin_name]
        set box [$iterm getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend iterms $iterm
    }
    set pin_x [expr {$pin_x / [llength $iterms]}]
    set pin_y [expr {$pin_y / [llength $iterms]}]

    set best ""
    foreach place $leaf_places {
        lassign $place net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]

    set tag    [string map {/ _} $inst_name]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$tag]
    set net    [odb::dbNet_create $block clknet_macro_$tag]
    if {$buffer eq "NULL" || $net eq "NULL"} {
        error "asu_cts_finish: clkbuf_macro_$tag or clknet_macro_$tag exists already"
    }
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }

    # Outside the macro, on the edge that its clock pins sit on
    set box   [$macro getBBox]
    set width [[$leaf_buffer getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $width - 2 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
    puts [format "asu_cts_finish: %s clock pins on %s, beside %s %.1f um away, driven from %s" \
        $inst_name [$net getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}] \
        [$parent getName]]
}

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $macro_buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Timing after the tree
# ============================================================================
# The port budgets count from the registers' mean clock arrival, so the
# SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(ASU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] asu_clock_report.tcl]
asu_clock_report [file join $::env(REPORTS_DIR) 4_asu_clock_pre_repair.rpt]

if {[info exists ::env(ASU_CTS_REPAIR)] && !$::env(ASU_CTS_REPAIR)} {
    return
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
asu_clock_report [file join $::env(REPORTS_DIR) 4_asu_clock.rpt]
