# ============================================================================
# asu_top_floorplan.tcl : L-shaped top, partitions, notch and pins
# ============================================================================

# ============================================================================
# Outline
# ============================================================================
# The partition die is w x h = 158.058 x 173.340 um. The spine carries the
# 1,060 read data pins on the south edge, on M3 at 0.072 um and M5 at
# 0.096 um (24.3 pins a micron), plus a 2 um gap for clk and 1 um at each
# side, so s = 48.006 um. The die is W = (2w + s) / 0.75 = 485.496 um wide,
# rounded up to the site grid (0.054 um) as 485.514 um, and H = 2h + c =
# 356.316 um high, rounded up to the rows (0.27 um) as 356.400 um, since
# the core must hold the north partitions. The channel c = 9.636 um is the
# largest under 10 um that keeps the north partitions on the M4 tracks
# (0.048 um). Every signal between the spine and the hub crosses the east
# channel on M2, M4 and M6: at c = 8.1 um, with the partitions' abstracts
# obstructing their whole die, global routing of run T8 overflowed there
# (14,909 at its third round). The notch is the north-east W/4 x H/3.
# flow/asu_top/config.mk reads die_area and core_area from here.
set die_area  {0 0 485.514 356.4}
set core_area {0 0 485.514 356.4}

set partition_width  158.058
set partition_height 173.34
set spine_width      48.006
set channel_height   9.636

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign $die_area die_lx die_ly die_ux die_uy

set notch_lx [expr {0.75 * $die_ux}]
set notch_ly [expr {2.0 / 3.0 * $die_uy}]
set spine_lx $partition_width
set spine_ux [expr {$partition_width + $spine_width}]
set spine_axis [expr {($spine_lx + $spine_ux) / 2}]

# The outline above follows from the partition's size, so a new partition
# outline must be carried into it.
set partition_master [[$block findInst u_partition0] getMaster]
set master_width  [expr {[$partition_master getWidth] / double($dbu)}]
set master_height [expr {[$partition_master getHeight] / double($dbu)}]
if {abs($master_width - $partition_width) > 0.001 || abs($master_height - $partition_height) > 0.001} {
    error "top floorplan: asu_partition is $master_width x $master_height um,\
        the outline was derived for $partition_width x $partition_height"
}

# The database's abstract of the partition must be the one named for the
# layout. A database built from the netlist before the routed partition's
# abstract existed keeps the placed partition's, whose obstructions cover
# the whole die and close the strips along the partitions' edges next to
# the east channel: run T12's first databases held it, and global routing
# did not converge there.
set lef_file $::env(ASU_PARTITION_LEF)
set stream [open $lef_file]
set lef_text [read $stream]
close $stream
set obs_start [string first "\n  OBS" $lef_text]
if {$obs_start < 0 || ![regexp {LAYER M1 ;\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} \
        [string range $lef_text $obs_start end] -> lef_x1 lef_y1 lef_x2 lef_y2]} {
    error "top floorplan: no M1 obstruction of asu_partition in $lef_file"
}
set db_box ""
foreach box [$partition_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M1"} {
        set db_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set lef_box [lmap value [list $lef_x1 $lef_y1 $lef_x2 $lef_y2] {expr {round($value * $dbu)}}]
if {$db_box ne $lef_box} {
    error "top floorplan: the database's asu_partition obstructs M1 over {$db_box} dbu, $lef_file over\
        {$lef_box}; the database was built from another abstract"
}

proc dbu_of {value} {
    upvar dbu dbu
    return [expr {round($value * $dbu)}]
}

# ============================================================================
# Notch
# ============================================================================
# The die stays a rectangle in the database. The notch loses its rows and
# is covered by a hard placement blockage and by routing obstructions on
# every routing layer, so nothing is placed, routed or powered there. The
# rows along the die's south and north edges and along the notch's south
# edge are cut as well, because a followpin on such an edge gets no via.
set row_height 0.27
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu_of $die_ly] || [$box yMax] == [dbu_of $die_uy]} {
        odb::dbRow_destroy $row
        continue
    }
    if {[$box yMax] <= [dbu_of [expr {$notch_ly - $row_height}]] || [$box xMax] <= [dbu_of $notch_lx]} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set pitch  [$row getSpacing]
    odb::dbRow_destroy $row
    set sites [expr {([dbu_of $notch_lx] - $x) / $pitch}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
    }
}

odb::dbBlockage_create $block [dbu_of $notch_lx] [dbu_of $notch_ly] \
    [dbu_of $die_ux] [dbu_of $die_uy]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [dbu_of $notch_lx] [dbu_of $notch_ly] \
            [dbu_of $die_ux] [dbu_of $die_uy]
    }
}

# ============================================================================
# Read data pin band
# ============================================================================
# The 1,060 read data pins stand on every other M3 and M5 track of the
# spine's south edge. Run T18's detailed routing left its last five
# violations at one of them: rd0_data[206], an M5 pin at x = 167.916 um,
# lay under a VDD strap on M5 (x = 167.832 to 167.952 um, from y = 0.753
# um up), beside an M6 strap along the edge (y = 0.753 to 1.041 um) and
# the strap's via stack down to the followpins, where the router ended
# with four M5 end-of-line spacings and an M4 short to VDD. In T18, 28 of
# the 454 south M5 pins lay under an M5 strap or within one spacing of it,
# and 40 of the 606 M3 pins under a strap and its via stacks; the edge has
# 9 spare slots, so the pins can't step aside. Instead the
# spine's rows that start below y = 3.0 um are cut (the band reaches 3.24
# um), a hard placement blockage keeps the global placer out of the band
# until the tree stage (asu_top_htree.tcl takes it away), and the power
# grid keeps M5 and M6 out of it (asu_top_pdn.tcl), so the pins' wires
# have every layer of the band to turn in before they meet the first
# cells and straps.
set pin_band 3.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu_of $pin_band]} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [$box yMin]
    set pitch  [$row getSpacing]
    set x0     [$box xMin]
    set x1     [$box xMax]
    odb::dbRow_destroy $row
    # The part west of the spine and the part east of it
    set west_sites [expr {([dbu_of $spine_lx] - $x0) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x0 + int(ceil(([dbu_of $spine_ux] - $x0) / double($pitch))) * $pitch}]
    set east_sites [expr {($x1 - $east_x) / $pitch}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
}
odb::dbBlockage_create $block [dbu_of $spine_lx] [dbu_of $die_ly] [dbu_of $spine_ux] [dbu_of $pin_band]

# ============================================================================
# East channel
# ============================================================================
# Every signal between the spine and the hub crosses the channel between
# the east partitions on M2, M4 and M6. Cells placed there by the global
# placer took its M1 and M2 for their pins and rails, and global routing
# of run T9 overflowed at both ends of it (661 at its 30th extra
# iteration). With its rows cut and no cells in it (run T10), global
# routing ended without overflow, but nets and the hub's clock tree then
# crossed 158 um unbuffered (setup -72 ps, hold -151 ps, the hub's tree
# 752 ps late). So the channel keeps its rows and gets a hard placement
# blockage here, which keeps the global placer's logic out of it; the hook
# before design repair (asu_top_channel_open.tcl) makes the blockage soft,
# so that repair and the clock tree may put buffers in the channel and the
# legalizer, which ignores soft blockages, places them there.
set channel_lx [expr {$partition_width + $spine_width}]
set channel_ux [expr {2 * $partition_width + $spine_width}]
set channel_ly $partition_height
set channel_uy [expr {$partition_height + $channel_height}]
odb::dbBlockage_create $block [dbu_of $channel_lx] [dbu_of $channel_ly] \
    [dbu_of $channel_ux] [dbu_of $channel_uy]

# ============================================================================
# Partitions
# ============================================================================
# Two pairs mirrored about the spine, so that every partition's pin edge
# faces it. The north pair sits one channel above the south pair.
set north_y [expr {$partition_height + $channel_height}]
set east_x  $spine_ux
foreach {name x y orient} [list \
    u_partition0 0.0     0.0      R0 \
    u_partition1 0.0     $north_y R0 \
    u_partition2 $east_x 0.0      MY \
    u_partition3 $east_x $north_y MY] {
    if {[$block findInst $name] eq "NULL"} {
        error "top floorplan: no instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ============================================================================
# Pins
# ============================================================================
proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# A south or north pin on a vertical layer, centred on x, as wide as the
# layer's minimum width
proc place_vertical {name layer x y} {
    set tech [ord::get_db_tech]
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.240]
}

# Clock on the spine's centre line, where the tree's feed starts
place_vertical clk M7 [expr {0.016 + round(($spine_axis - 0.016) / 0.064) * 0.064}] 0.120

# Read data, south edge. Bank groups 0 and 2 feed the south partitions and
# sit at the spine's sides; 1 and 3 run north in the middle.
proc read_group {g} {
    return [concat "rd${g}_valid" [bus "rd${g}_tag" 8] [bus "rd${g}_data" 256]]
}
set west_pins [concat [read_group 0] [read_group 1]]
set east_pins [concat [read_group 3] [read_group 2]]

# Slots on M3 every 0.072 um and on M5 every 0.096 um, taken in x order
proc read_slots {x_start x_end} {
    set slots {}
    for {set x [expr {0.009 + ceil(($x_start - 0.009) / 0.072) * 0.072}]} {$x <= $x_end} {set x [expr {$x + 0.072}]} {
        lappend slots [list $x M3]
    }
    for {set x [expr {0.012 + ceil(($x_start - 0.012) / 0.096) * 0.096}]} {$x <= $x_end} {set x [expr {$x + 0.096}]} {
        lappend slots [list $x M5]
    }
    return [lsort -real -index 0 $slots]
}
set west_slots [read_slots [expr {$spine_lx + 1.0}] [expr {$spine_axis - 1.0}]]
set east_slots [read_slots [expr {$spine_axis + 1.0}] [expr {$spine_ux - 1.0}]]
if {[llength $west_slots] < [llength $west_pins] || [llength $east_slots] < [llength $east_pins]} {
    error "top floorplan: the spine has too few read data pin slots"
}
foreach name $west_pins slot [lrange $west_slots 0 [expr {[llength $west_pins] - 1}]] {
    place_vertical $name [lindex $slot 1] [lindex $slot 0] 0.120
}
set east_slots [lrange $east_slots end-[expr {[llength $east_pins] - 1}] end]
foreach name $east_pins slot $east_slots {
    place_vertical $name [lindex $slot 1] [lindex $slot 0] 0.120
}

# Packets, results, errors and reset on the notch's south-facing edge,
# in the order of the hub's port registers
set notch_pins [concat rst_n pkt_valid pkt_first [bus pkt_data 64] pkt_ready \
    res_ready res_valid res_last res_error [bus res_id 8] [bus res_data 128] \
    err_valid [bus err_code 4] [bus err_slot 3]]
set x [expr {$notch_lx + 4.0}]
foreach name $notch_pins {
    set x_track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_vertical $name M5 $x_track [expr {$notch_ly - 0.120}]
    set x [expr {$x + 0.192}]
}

# Scan on the north edge within the spine: inputs west of the axis,
# enable on it, outputs east of it
set scan_y [expr {$die_uy - 0.120}]
set x [expr {$spine_axis - 1.0 - 40 * 0.192}]
foreach name [bus scan_in 40] {
    place_vertical $name M5 [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] $scan_y
    set x [expr {$x + 0.192}]
}
place_vertical scan_en M5 [expr {0.012 + round(($spine_axis - 0.012) / 0.048) * 0.048}] $scan_y
set x [expr {$spine_axis + 1.0}]
foreach name [bus scan_out 40] {
    place_vertical $name M5 [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] $scan_y
    set x [expr {$x + 0.192}]
}
