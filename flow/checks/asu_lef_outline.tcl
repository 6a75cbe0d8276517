# ============================================================================
# asu_lef_outline.tcl : top abstract against the L-shaped outline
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

proc finish {} {
    global misses
    if {$misses} {
        puts "LEF OUTLINE MISS ($misses)"
        exit 1
    }
    puts "LEF OUTLINE PASS"
    exit 0
}

proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

proc area {box} {
    lassign $box lx ly ux uy
    return [expr {($ux - $lx) * ($uy - $ly)}]
}

proc overlap {first second} {
    lassign $first  lx1 ly1 ux1 uy1
    lassign $second lx2 ly2 ux2 uy2
    set width  [expr {min($ux1, $ux2) - max($lx1, $lx2)}]
    set height [expr {min($uy1, $uy2) - max($ly1, $ly2)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0}]
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {ASU_LEF ASU_FLOORPLAN} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict 0 "input $name: not set or not readable"
    }
}
if {$misses} {
    finish
}
set macro_name asu_top
set lef_text [read_text $::env(ASU_LEF)]
set floorplan_text [read_text $::env(ASU_FLOORPLAN)]

if {![regexp {DATABASE MICRONS (\d+) ;} $lef_text -> dbu]} {
    verdict 0 "units: no DATABASE MICRONS in $::env(ASU_LEF)"
    finish
}

# ============================================================================
# Outline by the floorplan's rule
# ============================================================================
# The notch is the north-east quarter of the width by a third of the
# height, rounded to the database unit as the floorplan script rounds it.
if {![regexp {\nset die_area\s+\{([^\}]*)\}} $floorplan_text -> die_area]} {
    verdict 0 "outline: no die_area in $::env(ASU_FLOORPLAN)"
    finish
}
lassign $die_area die_lx die_ly die_ux die_uy
set die [lmap value $die_area {expr {round($value * $dbu)}}]
set notch [list [expr {round(0.75 * $die_ux * $dbu)}] [expr {round(2.0 / 3.0 * $die_uy * $dbu)}] \
    [lindex $die 2] [lindex $die 3]]
set l_area [expr {[area $die] - [area $notch]}]

# ============================================================================
# Macro shapes
# ============================================================================
set macro_start [string first "\nMACRO $macro_name\n" $lef_text]
set macro_end   [string first "\nEND $macro_name\n" $lef_text]
if {$macro_start < 0 || $macro_end < $macro_start} {
    verdict 0 "macro: no MACRO $macro_name in $::env(ASU_LEF)"
    finish
}

# Shapes by owner (a pin name or OBS) and layer
set shapes {}
set unparsed {}
set size ""
set owner ""
set layer ""
foreach line [lrange [split [string range $lef_text $macro_start $macro_end] \n] 2 end] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    switch -- $keyword {
        "" - FOREIGN - CLASS - ORIGIN - SYMMETRY - DIRECTION - USE - SHAPE - PORT {}
        SIZE {
            set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
        }
        PIN {
            set owner [lindex $words 1]
            set layer ""
        }
        OBS {
            set owner OBS
            set layer ""
        }
        END {
            if {[llength $words] == 2 || $owner eq "OBS"} {
                set owner ""
            }
            set layer ""
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$owner eq "" || $layer eq "" || [llength $words] != 6} {
                lappend unparsed [string trim $line]
                continue
            }
            set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
            dict lappend shapes [list $owner $layer] $box
        }
        default {
            lappend unparsed [string trim $line]
        }
    }
}
verdict [expr {![llength $unparsed]}] "parse: [llength $unparsed] lines not read  [join [lrange $unparsed 0 2] {; }]"
verdict [expr {$size eq [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]}] \
    "size: $macro_name SIZE [join [lmap value $size {expr {$value / double($dbu)}}] { by }] um, die $die_area"

# ============================================================================
# OVERLAP shapes against the L
# ============================================================================
set overlap_shapes {}
if {[dict exists $shapes {OBS OVERLAP}]} {
    set overlap_shapes [dict get $shapes {OBS OVERLAP}]
}
set outside 0
set in_notch 0
set doubled 0
set covered 0
foreach box $overlap_shapes {
    lassign $box lx ly ux uy
    if {$lx < [lindex $die 0] || $ly < [lindex $die 1] || $ux > [lindex $die 2] || $uy > [lindex $die 3]} {
        incr outside
    }
    incr in_notch [overlap $box $notch]
    incr covered [area $box]
}
for {set i 0} {$i < [llength $overlap_shapes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $overlap_shapes]} {incr j} {
        incr doubled [overlap [lindex $overlap_shapes $i] [lindex $overlap_shapes $j]]
    }
}
set notch_um [lmap value $notch {expr {$value / double($dbu)}}]
verdict [expr {[llength $overlap_shapes] > 0}] "overlap: [llength $overlap_shapes] OVERLAP rectangles"
verdict [expr {!$outside && !$in_notch && !$doubled && $covered == $l_area}] \
    [format "overlap: %d outside the die, %.3f um2 in the notch {%s}, %.3f um2 covered twice, %.3f of %.3f um2 of the L covered" \
        $outside [expr {$in_notch / double($dbu * $dbu)}] $notch_um [expr {$doubled / double($dbu * $dbu)}] \
        [expr {$covered / double($dbu * $dbu)}] [expr {$l_area / double($dbu * $dbu)}]]

# ============================================================================
# Pins and obstructions outside the notch
# ============================================================================
set intruders {}
set counted 0
dict for {key boxes} $shapes {
    if {$key eq {OBS OVERLAP}} {
        continue
    }
    foreach box $boxes {
        incr counted
        if {[overlap $box $notch]} {
            lappend intruders "[join $key { }] {[lmap value $box {expr {$value / double($dbu)}}]}"
        }
    }
}
verdict [expr {$counted > 0 && ![llength $intruders]}] \
    "notch: [llength $intruders] of $counted pin and obstruction shapes reach into it  [join [lrange $intruders 0 2] {; }]"

finish
