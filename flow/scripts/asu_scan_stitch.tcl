# ============================================================================
# asu_scan_stitch.tcl : stitch eight scan chains by placed location
# ============================================================================
# Chain k runs from scan_in[k] to scan_out[k] through one vertical band of
# the core, south to north, in rows of alternating direction, between the
# two flops nearest its pins. SDFH has QN only, so every stage inverts the
# shifted bit. The design has one clock and registers its reset in it, so
# no chain can end on a synchronizer.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set row_height  [expr {round(2.16 * $dbu)}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return [$bterm getNet]
}

# Index of the flop nearest the pin, in a list of {x y inst}
proc nearest_to_pin {block flops pin_name} {
    set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
    set best -1
    set index 0
    foreach flop $flops {
        lassign $flop x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Inside the core, a few microns from the pin; detailed placement legalizes it
proc place_beside_pin {block inst pin_name} {
    set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 3 * $dbu)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan flops
# ============================================================================
# The top's registers of the partitions' chain ports (u_spine/u_scan_pins)
# are one stage of the partition chain that they serve, so each shifts from
# its own data input and stays out of the spine's chains.
set flops {}
set pin_stages 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan stitch: [$inst getName] is already stitched"
        }
        if {[string match u_spine/u_scan_pins/* [$inst getName]]} {
            [$inst findITerm SI] connect [[$inst findITerm D] getNet]
            incr pin_stages
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
if {[llength $flops] < 3 * $chain_count} {
    error "scan stitch: only [llength $flops] scan flops"
}

# The flops nearest each chain's pins start and end it, because the port
# paths are timed in func against the port budgets. The long hops then lie
# inside the chains, where only shift timing binds.
set chain_start {}
set chain_end {}
for {set k 0} {$k < $chain_count} {incr k} {
    foreach {pin ends} [list "scan_in\[$k\]" chain_start "scan_out\[$k\]" chain_end] {
        set index [nearest_to_pin $block $flops $pin]
        dict set $ends $k [lindex $flops $index 2]
        set flops [lreplace $flops $index $index]
    }
}

set total [llength $flops]
set flops [lsort -integer -index 0 $flops]

# ============================================================================
# Chains
# ============================================================================
# Port buffers take the flops' own Vt
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0 2] getMaster] getName] -> vt
set buffer_master [[ord::get_db] findMaster "BUFx2_ASAP7_75t_$vt"]

for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last  [expr {($k + 1) * $total / $chain_count - 1}]

    # Order the band in rows, alternating east and west
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $inst]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend chain [lindex $entry 2]
    }

    set chain [concat [list [dict get $chain_start $k]] $chain [list [dict get $chain_end $k]]]

    # Scan input through a buffer beside its pin
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
    set in_net [odb::dbNet_create $block "scan_in_chain_$k"]
    [$in_buffer findITerm A] connect [port_net $block "scan_in\[$k\]"]
    [$in_buffer findITerm Y] connect $in_net
    place_beside_pin $block $in_buffer "scan_in\[$k\]"

    set previous $in_net
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Scan output: the RTL ties it low, and a buffer from the last flop
    # takes the tie cell's place.
    set out_net [port_net $block "scan_out\[$k\]"]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$k\] is not tied low in the netlist"
    }
    odb::dbInst_destroy [$driver getInst]
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    place_beside_pin $block $out_buffer "scan_out\[$k\]"

    puts "scan stitch: chain $k has [llength $chain] flops,\
        [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

if {$pin_stages > 0} {
    puts "scan stitch: $pin_stages chain port registers shift from their data inputs"
}
