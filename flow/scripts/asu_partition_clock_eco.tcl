# ============================================================================
# asu_partition_clock_eco.tcl : a leaf of its own for each macro's clock pins
# ============================================================================
# Written as the partition's PRE_FILLCELL_TCL hook: an ECO on the routed
# database, before the fill cells go in. The tree step hangs each macro's clock pins
# on the nearest leaf of the register tree (asu_cts_finish.tcl). In run P9
# the leaf clkbuf_leaf_392_clk_regs drove 17 registers and the clock pins
# of u_accum_ram/u_macro3 about 30 um away, and two of its register clock
# pins came to 67.8 ps of slew at TT against sign-off's 60 ps (S5,
# clocks). Here each macro whose clock pins share a leaf with registers
# gets a copy of that leaf's buffer beside its pins, driven from the leaf
# buffer's own input net, so that the macro keeps the leaf's arrival and
# the registers lose the macro's pins and the wire to them.
#
# The changed nets are routed again: global route in incremental mode,
# then the detailed router on the nets without wires. The router's DRC
# report of this step is reports/5_3_clock_eco_drc.rpt; a violation left
# there stops the flow.
#
# Not in the flow. Run as PRE_FILLCELL_TCL on the routed database of run
# P9 (run P10, runs/p10_partition_clock_eco.rst), it placed and connected
# the six buffers, but the detailed router went over the whole partition
# (about 14 minutes an iteration on 6 threads) and stopped in its third
# iteration, 42 minutes in, with DRT-1231 on a pin of a net that the ECO
# had not touched. The same split belongs in the tree stage
# (asu_cts_finish.tcl) of the next partition layout.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc asu_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ============================================================================
# Macros whose clock pins share a leaf with registers
# ============================================================================
set ::asu_eco_moves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
        # The macros' LEF gives their clock pins USE SIGNAL: a clock pin
        # is one on a net of the tree.
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend clock_iterms $iterm
        }
    }
    if {![llength $clock_iterms]} {
        error "asu_partition_clock_eco: [$inst getName] has no connected clock pin"
    }
    set leaf [[lindex $clock_iterms 0] getNet]
    foreach iterm $clock_iterms {
        if {[[$iterm getNet] getId] != [$leaf getId]} {
            error "asu_partition_clock_eco: the clock pins of [$inst getName] are on different nets"
        }
    }
    set other_loads 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getId] != [$inst getId]} {
            incr other_loads
        }
    }
    if {$other_loads == 0} {
        puts "asu_partition_clock_eco: [$inst getName] has a leaf of its own ([$leaf getName])"
        continue
    }
    set driver [asu_eco_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "asu_partition_clock_eco: the leaf [$leaf getName] of [$inst getName] has no buffer driver"
    }
    lappend ::asu_eco_moves [list $inst $clock_iterms $leaf [$driver getInst] $other_loads]
}
if {![llength $::asu_eco_moves]} {
    puts "asu_partition_clock_eco: every macro has a leaf of its own, nothing to do"
    return
}

# ============================================================================
# Incremental global routing, edits and legalization
# ============================================================================
if {![info exists ::env(FASTROUTE_TCL)]} {
    error "asu_partition_clock_eco: FASTROUTE_TCL is not set"
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set ::asu_eco_new_insts {}
set ::asu_eco_touched_nets {}
foreach move $::asu_eco_moves {
    lassign $move macro clock_iterms leaf leaf_buffer other_loads
    set input_iterm [$leaf_buffer findITerm A]
    set parent [$input_iterm getNet]
    if {$parent eq "NULL"} {
        error "asu_partition_clock_eco: [$leaf_buffer getName] has no input net"
    }
    set tag [string map {/ _} [$macro getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$tag]
    set net    [odb::dbNet_create $block clknet_macro_$tag]
    if {$buffer eq "NULL" || $net eq "NULL"} {
        error "asu_partition_clock_eco: clkbuf_macro_$tag or clknet_macro_$tag exists already"
    }
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_iterms {
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }

    # Beside the pins, on the side of the macro's edge that they sit on
    set pins [[lindex $clock_iterms 0] getBBox]
    set box  [$macro getBBox]
    set pin_x [expr {([$pins xMin] + [$pins xMax]) / 2}]
    set pin_y [expr {([$pins yMin] + [$pins yMax]) / 2}]
    set width [[$leaf_buffer getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $width - 2 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend ::asu_eco_new_insts $buffer
    lappend ::asu_eco_touched_nets $leaf $parent $net
    puts [format "asu_partition_clock_eco: %s clock pins from %s (%d other loads) to %s, driven from %s" \
        [$macro getName] [$leaf getName] $other_loads [$net getName] [$parent getName]]
}

# Only the new buffers move: every other cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::asu_eco_new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach buffer $::asu_eco_new_insts {
    set location [$buffer getLocation]
    puts [format "asu_partition_clock_eco: %s at %.3f %.3f um" [$buffer getName] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

foreach net [lsort -unique $::asu_eco_touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ============================================================================
# Detailed routing of the changed nets
# ============================================================================
set drc_report [file join $::env(REPORTS_DIR) 5_3_clock_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $stream
}
if {$violations > 0} {
    error "asu_partition_clock_eco: $violations routing violations after the ECO ($drc_report)"
}
foreach net [lsort -unique $::asu_eco_touched_nets] {
    if {[$net getWire] eq "NULL"} {
        error "asu_partition_clock_eco: [$net getName] has no wire after detailed routing"
    }
}
puts "asu_partition_clock_eco: [llength $::asu_eco_new_insts] macro leaf buffers added and routed, no routing violation"
