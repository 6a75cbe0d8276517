# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# openroad -exit flow/check_floorplan.tcl, with ASU_LEVEL (partition or
# top), ASU_ODB (the placed database) and ASU_CONFIG (its config.mk).
# Prints one MISS line for each target that is not met and exits non-zero
# if there is any.

foreach name {ASU_LEVEL ASU_ODB ASU_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "MISS: $name is not set"
        exit 2
    }
}
set level  $::env(ASU_LEVEL)
set odb    $::env(ASU_ODB)
set config $::env(ASU_CONFIG)
if {$level ni {partition top}} {
    puts "MISS: unknown level $level"
    exit 2
}
foreach file [list $odb $config] {
    if {![file readable $file]} {
        puts "MISS: cannot read $file"
        exit 2
    }
}

# ============================================================================
# Targets
# ============================================================================
# The check runs on the placed design, before the tree and hold repair.
# The outline leaves 15% of the cell area for that growth, so the placed
# cells are judged with it added. With ASU_STAGE=final the routed design
# is judged as it stands.
set utilization_target    52.0
set utilization_tolerance 3.0
set planned_growth        1.15
if {[info exists ::env(ASU_STAGE)] && $::env(ASU_STAGE) eq "final"} {
    set planned_growth 1.0
}
set chain_count           [expr {$level eq "partition" ? 8 : 40}]
set top_signal_layer      [expr {$level eq "partition" ? "M6" : "M7"}]
set edge_tolerance        0.5
set channel_limit         10.0

set ::misses 0
proc miss {text} {
    incr ::misses
    puts "MISS: $text"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::dbu [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ============================================================================
# Flow settings
# ============================================================================
# The last assignment wins, as in make, and included files are read in place
proc read_settings {file settings} {
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
            set settings [read_settings $included $settings]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $handle
    return $settings
}
set settings [read_settings $config {}]

proc layer_level {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}
set limit_level [layer_level $tech $top_signal_layer]

if {![dict exists $settings MAX_ROUTING_LAYER]} {
    miss "config sets no MAX_ROUTING_LAYER"
} else {
    set max_layer [dict get $settings MAX_ROUTING_LAYER]
    set max_level [layer_level $tech $max_layer]
    if {$max_level < 1 || $max_level > $limit_level} {
        miss "MAX_ROUTING_LAYER is $max_layer, above $top_signal_layer"
    }
}

# Pins and any signal wiring
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                miss "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_signal_layer"
            }
        }
    }
}
set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            if {[[$decoder getLayer] getRoutingLevel] > $limit_level} {
                incr high_nets
                break
            }
        }
    }
}
if {$high_nets > 0} {
    miss "$high_nets signal nets route above $top_signal_layer"
}

# ============================================================================
# Utilization
# ============================================================================
proc macro_insts {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

if {$level eq "partition"} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set placed [expr {100.0 * ($cells + $macros) / $core_area}]
    set planned [expr {100.0 * ($planned_growth * $cells + $macros) / $core_area}]
    if {$planned_growth == 1.0} {
        puts [format "utilization %.1f%% as routed, of %.0f um2 core" $placed $core_area]
    } else {
        puts [format "utilization %.1f%% placed, %.1f%% with the planned growth, of %.0f um2 core" \
            $placed $planned $core_area]
    }
    if {abs($planned - $utilization_target) > $utilization_tolerance} {
        miss [format "utilization %.1f%%, outside %.0f +/- %.0f%%" \
            $planned $utilization_target $utilization_tolerance]
    }
}

# ============================================================================
# Macros, halos and channels
# ============================================================================
# Each macro has its pins on the west edge in R0. A pair stands back to
# back, R0 then MY from west to east, with a soft blockage in front of
# every pin edge.
proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc check_row {block insts name edge} {
    global core edge_tolerance
    set insts [lsort -command by_x $insts]
    set index 0
    foreach inst $insts {
        set box [$inst getBBox]
        set label "[$inst getName] ([[$inst getMaster] getName])"
        if {$edge eq "south"} {
            set offset [um [expr {[$box yMin] - [$core yMin]}]]
        } else {
            set offset [um [expr {[$core yMax] - [$box yMax]}]]
        }
        if {$offset < 0 || $offset > $edge_tolerance} {
            miss [format "%s is %.2f um off the %s core edge" $label $offset $edge]
        }
        set planned [expr {$index % 2 == 0 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $planned} {
            miss "$label is [$inst getOrient], planned $planned"
        }
        if {$index % 2 == 1} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$gap < 0 || $gap > 0.1} {
                miss [format "%s is %.2f um from its pair, not back to back" $label $gap]
            }
        }
        set previous $inst
        incr index
    }
}

proc check_keepouts {block inst} {
    set label [$inst getName]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        miss "$label has no halo"
    } elseif {[um [$halo xMin]] < 0.5 || [um [$halo yMin]] < 0.5 ||
              [um [$halo xMax]] < 0.5 || [um [$halo yMax]] < 0.5} {
        miss "$label has a halo under 0.5 um"
    }

    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
    set found 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        set overlap [expr {min([$area yMax], [$box yMax]) - max([$area yMin], [$box yMin])}]
        set reach [expr {min(abs([$area xMin] - $pin_x), abs([$area xMax] - $pin_x))}]
        if {$overlap >= 0.9 * [$box getDY] && [um $reach] <= 1.5} {
            set found 1
        }
    }
    if {!$found} {
        miss "$label has no soft blockage in front of its pin edge"
    }
}

if {$level eq "partition"} {
    set accumulators {}
    set queries {}
    foreach inst [macro_insts $block] {
        switch [[$inst getMaster] getName] {
            fakeregfile_128x64 { lappend accumulators $inst }
            fakeregfile_64x64  { lappend queries $inst }
            default            { miss "unplanned macro [$inst getName]" }
        }
    }
    if {[llength $accumulators] != 4} {
        miss "[llength $accumulators] accumulator macros, planned 4"
    }
    if {[llength $queries] != 2} {
        miss "[llength $queries] query macros, planned 2"
    }
    check_row $block $accumulators accumulator south
    check_row $block $queries query north
    foreach inst [concat $accumulators $queries] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "[$inst getName] is not fixed"
        }
        check_keepouts $block $inst
    }
}

# ============================================================================
# Ports
# ============================================================================
proc pin_box {bterm} {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        return {}
    }
    set bpin [lindex $bpins 0]
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        return {}
    }
    set box [$bpin getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$level eq "partition"} {
    set off_edge 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $bterm]
        if {$box eq {} || [lindex $box 2] != [$die xMax]} {
            incr off_edge
            if {$off_edge <= 10} {
                miss "port [$bterm getName] is not on the east (spine) edge"
            }
        }
    }
    if {$off_edge > 10} {
        miss "[expr {$off_edge - 10}] more ports are not on the east (spine) edge"
    }
}

# ============================================================================
# Top: partitions, notch and pins
# ============================================================================
# The L is a rectangular die whose north-east quarter width by third height
# has no rows, a hard placement blockage and an obstruction on every
# routing layer. The partitions stand in mirrored pairs about the spine.
proc covers {box x1 y1 x2 y2} {
    return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

if {$level eq "top"} {
    set notch_x [expr {round(0.75 * [$die xMax])}]
    set notch_y [expr {round(2.0 / 3.0 * [$die yMax])}]
    set tolerance [expr {round($edge_tolerance * $dbu)}]
    set x1 [expr {$notch_x + $tolerance}]
    set y1 [expr {$notch_y + $tolerance}]
    set x2 [expr {[$die xMax] - $tolerance}]
    set y2 [expr {[$die yMax] - $tolerance}]

    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x1 && [$box yMax] > $y1} {
            miss "row [$row getName] reaches into the notch"
        }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] $x1 $y1 $x2 $y2]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        miss "no hard placement blockage covers the notch"
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        if {[covers [$obstruction getBBox] $x1 $y1 $x2 $y2]} {
            lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
            miss "no [$layer getName] obstruction covers the notch"
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box yMax] > $y1} {
            miss "[$inst getName] lies in the notch"
        }
    }

    # Partitions
    set planned {
        u_partition0 R0 south west
        u_partition1 R0 north west
        u_partition2 MY south east
        u_partition3 MY north east
    }
    set boxes {}
    foreach {name orient row side} $planned {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            miss "no partition $name"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            miss "$name is [$inst getOrient], planned $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "$name is not fixed"
        }
        dict set boxes $name [$inst getBBox]
    }
    if {[dict size $boxes] == 4} {
        set p0 [dict get $boxes u_partition0]
        set p1 [dict get $boxes u_partition1]
        set p2 [dict get $boxes u_partition2]
        set p3 [dict get $boxes u_partition3]
        foreach {lower upper pair} [list $p0 $p1 west $p2 $p3 east] {
            set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
            if {$channel < 0 || $channel > $channel_limit} {
                miss [format "%s channel is %.2f um, limit %.0f" $pair $channel $channel_limit]
            }
        }
        if {[$p0 xMin] != [$die xMin] || [$p0 yMin] != [$die yMin]} {
            miss "u_partition0 is not at the south-west corner"
        }
        if {[$p1 xMin] != [$p0 xMin] || [$p3 xMin] != [$p2 xMin]} {
            miss "a north partition is not stacked on its south partition"
        }
        if {[$p1 yMax] > [$die yMax] || [$p3 yMax] > [$die yMax]} {
            miss "a north partition passes the die's north edge"
        }
        if {[$p3 xMax] > $notch_x + $tolerance} {
            miss "u_partition3 reaches into the notch"
        }
        set spine_lx [$p0 xMax]
        set spine_ux [$p2 xMin]
        set spine_axis [expr {($spine_lx + $spine_ux) / 2}]

        # Pins by interface
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set box [pin_box $bterm]
            if {$box eq {}} {
                miss "port $name is not placed"
                continue
            }
            lassign $box bx1 by1 bx2 by2
            set centre [expr {($bx1 + $bx2) / 2}]
            set in_spine [expr {$bx1 >= $spine_lx && $bx2 <= $spine_ux}]
            if {$name eq "clk"} {
                if {$by1 != [$die yMin] || abs($centre - $spine_axis) > $tolerance} {
                    miss "clk is not on the south edge at the spine's centre line"
                }
            } elseif {[string match rd* $name]} {
                if {$by1 != [$die yMin] || !$in_spine} {
                    miss "$name is not on the south edge within the spine"
                }
            } elseif {[string match scan* $name]} {
                if {$by2 != [$die yMax] || !$in_spine} {
                    miss "$name is not on the north edge within the spine"
                }
            } else {
                if {$by2 > $notch_y || $by2 < $notch_y - $tolerance || $bx1 < $notch_x} {
                    miss "$name is not on the notch's south-facing edge"
                }
            }
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================
# A chain is followed from scan_in[k] through buffers and inverters to one
# scan input pin at a time, then from that flop's QN, until it reaches
# scan_out[k]. Functional outputs on the way are not chain ends.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(BUF|HB|INV)} $master] && [llength [$inst getITerms]] <= 4}]
}

proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin"]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follow one chain of own scan flops from a net; returns the ending
# (a scan output port or block pin) and the number of flops, and marks
# each flop with the chain number in the caller's scan_flops
proc follow_chain {net chain} {
    upvar scan_flops scan_flops
    set length 0
    while {1} {
        set next [scan_successors $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ends  [lsearch -all -inline -index 0 $next port]
        lappend ends {*}[lsearch -all -inline -index 0 $next block]
        if {[llength $flops] + [llength $ends] != 1} {
            return [list "a fork or open end" $length]
        }
        if {[llength $ends] == 1} {
            return [list [lindex $ends 0 1] $length]
        }
        set inst [lindex $flops 0 1]
        set name [$inst getName]
        if {[dict get $scan_flops $name] != 0} {
            return [list "a loop at $name" $length]
        }
        dict set scan_flops $name $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list "an open QN at $name" $length]
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
if {[dict size $scan_flops] == 0} {
    miss "no scan flops"
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    miss "$plain flip-flops are not scan flops"
}

# The level's own chains run from scan_in[k] to scan_out[k]. At the top,
# chains 8 to 39 pass through partition g as its chains 0 to 7, with one
# spine register at each end (u_spine/u_scan_pins, Morioka-ASU
# Interface, section 1).
set complete 0
for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "chain $k has no scan_in port"
        continue
    }
    if {$k < 8} {
        lassign [follow_chain [$bterm getNet] [expr {$k + 1}]] ending length
        if {$ending ne "scan_out\[$k\]"} {
            miss "chain $k ends at $ending after $length flops, not scan_out\[$k\]"
            continue
        }
        puts "chain $k: $length flops"
        incr complete
        continue
    }

    set g [expr {($k - 8) / 8}]
    set local [expr {($k - 8) % 8}]
    set partition u_partition$g
    lassign [follow_chain [$bterm getNet] [expr {$k + 1}]] ending length
    if {$ending ne "$partition/scan_in\[$local\]" || $length != 1} {
        miss "scan_in\[$k\] reaches $ending after $length flops, not $partition/scan_in\[$local\] after 1"
        continue
    }
    set inst [$block findInst $partition]
    set iterm [$inst findITerm "scan_out\[$local\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        miss "$partition/scan_out\[$local\] is open"
        continue
    }
    lassign [follow_chain [$iterm getNet] [expr {$k + 1}]] ending length
    if {$ending ne "scan_out\[$k\]" || $length != 1} {
        miss "$partition/scan_out\[$local\] reaches $ending after $length flops, not scan_out\[$k\] after 1"
        continue
    }
    incr complete
}
if {$complete != $chain_count} {
    miss "$complete complete scan chains, planned $chain_count"
}
set unstitched [dict size [dict filter $scan_flops value 0]]
if {$unstitched > 0} {
    miss "$unstitched scan flops are in no chain"
}

# ============================================================================
# Verdict
# ============================================================================
if {$::misses > 0} {
    puts "check_floorplan: $::misses misses"
    exit 1
}
puts "check_floorplan: every target met"
exit 0
