# ============================================================================
# asu_pin_table.tcl : pin table of one level, held to its pin sides
# ============================================================================

set misses 0

proc verdict {passed line} {
    global misses
    if {$passed} {
        puts "PASS $line"
    } else {
        puts "MISS $line"
        incr misses
    }
}

foreach name {ASU_LEVEL ASU_ODB ASU_PIN_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "MISS input $name: not set"
        exit 1
    }
}
set level $::env(ASU_LEVEL)
set odb   $::env(ASU_ODB)
set table $::env(ASU_PIN_TABLE)
if {$level ni {partition top}} {
    puts "MISS input ASU_LEVEL: $level is neither partition nor top"
    exit 1
}
if {![file readable $odb]} {
    puts "MISS input $odb: missing"
    exit 1
}

read_db $odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

proc um {value} {
    upvar #0 dbu dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Floorplan features
# ============================================================================
# The notch is the north-east quarter of the width by a third of the
# height, rounded as the floorplan script rounds it. The spine lies
# between the partitions in R0 and the mirrored ones.
if {$level eq "top"} {
    set notch_lx [expr {round(0.75 * ($die_ux / double($dbu)) * $dbu)}]
    set notch_ly [expr {round(2.0 / 3.0 * ($die_uy / double($dbu)) * $dbu)}]
    set west_edges {}
    set east_edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "asu_partition"} {
            continue
        }
        if {[$inst getOrient] eq "R0"} {
            lappend west_edges [[$inst getBBox] xMax]
        } else {
            lappend east_edges [[$inst getBBox] xMin]
        }
    }
    if {[llength $west_edges] != 2 || [llength $east_edges] != 2} {
        puts "MISS floorplan: expected two partitions in R0 and two mirrored"
        exit 1
    }
    set spine_lx [tcl::mathfunc::max {*}$west_edges]
    set spine_ux [tcl::mathfunc::min {*}$east_edges]
    set spine_axis [expr {($spine_lx + $spine_ux) / 2.0}]
    puts "INFO  spine [um $spine_lx] to [um $spine_ux] um, axis [um $spine_axis] um, notch from ([um $notch_lx], [um $notch_ly]) um"
}

# ============================================================================
# Pin shapes
# ============================================================================
# A signal pin sits on the edges that its shape touches. The offset runs
# along the edge from its west or south end to the shape's centre, and the
# width is the shape's extent along the edge. Supply shapes longer than
# 10 um are straps over the die, with the offset of their centre line from
# the die's west or south edge.
set edge_order {south east north west notch_south notch_west strap}

proc edges_of {box} {
    global level die_lx die_ly die_ux die_uy notch_lx notch_ly
    lassign $box lx ly ux uy
    set edges {}
    if {$ly <= $die_ly} { lappend edges south }
    if {$ux >= $die_ux} { lappend edges east }
    if {$uy >= $die_uy} { lappend edges north }
    if {$lx <= $die_lx} { lappend edges west }
    if {$level eq "top"} {
        if {$uy == $notch_ly && $lx >= $notch_lx} { lappend edges notch_south }
        if {$ux == $notch_lx && $ly >= $notch_ly} { lappend edges notch_west }
    }
    return $edges
}

proc place_on {edge box} {
    global die_lx die_ly notch_lx notch_ly
    lassign $box lx ly ux uy
    set x [expr {($lx + $ux) / 2.0}]
    set y [expr {($ly + $uy) / 2.0}]
    switch -- $edge {
        south - north { return [list [expr {$x - $die_lx}] [expr {$ux - $lx}]] }
        notch_south   { return [list [expr {$x - $notch_lx}] [expr {$ux - $lx}]] }
        east - west   { return [list [expr {$y - $die_ly}] [expr {$uy - $ly}]] }
        notch_west    { return [list [expr {$y - $notch_ly}] [expr {$uy - $ly}]] }
    }
}

set rows {}
set unplaced {}
set off_edge {}
set signal_shapes {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    set shapes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        lappend unplaced $name
        continue
    }
    foreach shape $shapes {
        set layer [lindex $shape 0]
        set box [lrange $shape 1 4]
        lassign $box lx ly ux uy
        if {$supply && max($ux - $lx, $uy - $ly) > 10 * $dbu} {
            if {$uy - $ly > $ux - $lx} {
                set place [list [expr {($lx + $ux) / 2.0 - $die_lx}] [expr {$ux - $lx}]]
            } else {
                set place [list [expr {($ly + $uy) / 2.0 - $die_ly}] [expr {$uy - $ly}]]
            }
            lappend rows [list $name [$term getIoType] strap $layer {*}$place]
            continue
        }
        set edges [edges_of $box]
        if {[llength $edges] != 1} {
            lappend off_edge "$name on {$edges}"
            continue
        }
        set edge [lindex $edges 0]
        lappend rows [list $name [$term getIoType] $edge $layer {*}[place_on $edge $box]]
        if {!$supply} {
            lappend signal_shapes [list $name $edge $layer $box]
        }
    }
}
verdict [expr {![llength $unplaced]}] "placed: [llength $unplaced] pins without a shape  [join [lrange $unplaced 0 4]]"
verdict [expr {![llength $off_edge]}] "edges: [llength $off_edge] shapes on no edge or on a corner  [join [lrange $off_edge 0 4] {; }]"

# ============================================================================
# Table
# ============================================================================
set sorted [lsort -command {apply {{first second} {
    global edge_order
    set order [expr {[lsearch $edge_order [lindex $first 2]] - [lsearch $edge_order [lindex $second 2]]}]
    if {$order} { return $order }
    set order [expr {[lindex $first 4] < [lindex $second 4] ? -1 : [lindex $first 4] > [lindex $second 4]}]
    if {$order} { return $order }
    return [string compare [lindex $first 0] [lindex $second 0]]
}}} $rows]

file mkdir [file dirname $table]
set stream [open $table w]
puts $stream "# Generated by flow/scripts/asu_pin_table.tcl from $odb; do not edit."
puts $stream "pin,direction,edge,layer,offset_um,width_um"
foreach row $sorted {
    lassign $row name direction edge layer offset width
    puts $stream [join [list $name [string tolower $direction] $edge $layer [um $offset] [um $width]] ,]
}
close $stream
set counts {}
foreach row $sorted {
    dict incr counts [lindex $row 2]
}
puts "INFO  [llength $sorted] pin shapes in $table: $counts"

# ============================================================================
# Pin sides
# ============================================================================
proc within_spine {box} {
    global spine_lx spine_ux
    return [expr {[lindex $box 0] >= $spine_lx && [lindex $box 2] <= $spine_ux}]
}

set wrong {}
foreach shape $signal_shapes {
    lassign $shape name edge layer box
    if {$level eq "partition"} {
        set rule "east edge"
        set passed [expr {$edge eq "east"}]
    } elseif {$name eq "clk"} {
        # The clock pin is centred on the M7 track nearest the spine axis.
        set rule "south edge on M7 at the spine axis"
        set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
        set passed [expr {$edge eq "south" && $layer eq "M7" && abs($centre - $spine_axis) <= 0.032 * $dbu}]
    } elseif {[regexp {^rd[0-3]_} $name]} {
        set rule "south edge within the spine"
        set passed [expr {$edge eq "south" && [within_spine $box]}]
    } elseif {[regexp {^(rst_n|pkt_|res_|err_)} $name]} {
        set rule "notch's south-facing edge"
        set passed [expr {$edge eq "notch_south"}]
    } elseif {[regexp {^scan_(en|in|out)} $name]} {
        set rule "north edge within the spine"
        set passed [expr {$edge eq "north" && [within_spine $box]}]
    } else {
        set rule "a known group"
        set passed 0
    }
    if {!$passed} {
        lappend wrong "$name ($edge, $layer) should be on the $rule"
    }
}
verdict [expr {[llength $signal_shapes] && ![llength $wrong]}] \
    "sides: [llength $wrong] of [llength $signal_shapes] $level signal pins off their side  [join [lrange $wrong 0 4] {; }]"

if {$misses} {
    puts "PIN TABLE MISS $level ($misses)"
    exit 1
}
puts "PIN TABLE PASS $level"
exit 0
