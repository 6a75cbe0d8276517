# ============================================================================
# asu_partition_floorplan.tcl : partition outline, pins, macros and channels
# ============================================================================

# ============================================================================
# Outline
# ============================================================================
# Synthesis at four lanes (RTL of commit 558f37c) gives 10,463 um2 of
# standard cells and 1,592 um2 of macros (4 x 280.9 + 2 x 234.1). The
# first outline planned 15% growth for taps, the tree and repair, and
# came out at 48.3% as routed of a 27,995 um2 core (run P7, about
# 13,520 um2 of cells and macros), a growth of about 10% over placement.
# The core is sized from that routed area for 52%: 13,520 / 0.52 =
# 26,000 um2. At the plan's aspect
# of 1.1 the core is 153.738 x 169.020 um (2,847 sites by 626 rows), with
# 2.16 um to the die edge.
# flow/asu_partition/config.mk reads die_area and core_area from here.
set die_area  {0 0 158.058 173.34}
set core_area {2.16 2.16 155.898 171.18}

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $core_area core_lx core_ly core_ux core_uy
lassign $die_area  die_lx  die_ly  die_ux  die_uy

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Pins
# ============================================================================
# Every port is on the east edge, which faces the spine in R0. The groups
# run south to north in data-flow order: scan inputs, the drain and done
# strobes beside the value unit, errors, the read beat beside the ingress
# with the clock at the middle of the edge, commands beside the query
# macros, then scan enable and scan outputs.
set pin_pitch 0.192
set group_gap 1.5

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# One pin every pitch from y_start, each centred on an M4 track
proc place_group {names x y_start pitch} {
    set y $y_start
    foreach name $names {
        set y_track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list [expr {$x - 0.120}] $y_track] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

set south_groups [list \
    [bus scan_in 8] \
    [concat pt_ready pt_valid [bus pt_data 64]] \
    [concat done_valid [bus done_slot 3] done_error] \
    [concat err_valid [bus err_code 4] [bus err_slot 3]] \
    [list rst_n] \
    [concat rd_valid [bus rd_tag 8] [lrange [bus rd_data 256] 0 127]]]
set north_groups [list \
    [lrange [bus rd_data 256] 128 255] \
    [concat cmd_valid [bus cmd_op 2] [bus cmd_slot 3] [bus cmd_data 64]] \
    [concat scan_en [bus scan_out 8]]]

# Clock at the middle of the edge
set clock_y [expr {($die_ly + $die_uy) / 2}]
place_group clk $die_ux $clock_y $pin_pitch

# South half, filled from the clock down with a gap between groups
set y [expr {$clock_y - $group_gap}]
foreach names [lreverse $south_groups] {
    set y [expr {$y - [llength $names] * $pin_pitch}]
    place_group $names $die_ux $y $pin_pitch
    set y [expr {$y - $group_gap}]
}

# North half, filled from the clock up
set y [expr {$clock_y + $group_gap}]
foreach names $north_groups {
    set y [expr {[place_group $names $die_ux $y $pin_pitch] + $group_gap}]
}

# ============================================================================
# Macros
# ============================================================================
# The accumulator macros stand in a row on the south edge under the value
# lanes, and the query macros on the north edge over the score unit. Their
# pins are on the west edge in R0, so each pair is placed back to back
# (R0 then MY) and every pin edge faces an open channel.
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set accumulators [macros_of $block fakeregfile_128x64]
set queries      [macros_of $block fakeregfile_64x64]
if {[llength $accumulators] != 4 || [llength $queries] != 2} {
    error "floorplan: expected 4 accumulator and 2 query macros, found\
        [llength $accumulators] and [llength $queries]"
}

set site_width    0.054
set macro_width   8.36
set accum_height  33.6
set query_height  28.0
set channel_width 12.0

# Accumulator pairs under the west and middle thirds of the value lanes
set y $core_ly
foreach {left right} $accumulators start {0.0 0.40} {
    set x [snap [expr {$core_lx + $channel_width + $start * ($core_ux - $core_lx)}] $site_width]
    place_macro -macro_name $left  -location [list $x $y] -orientation R0
    set x [snap [expr {$x + $macro_width + $site_width / 2}] $site_width]
    place_macro -macro_name $right -location [list $x $y] -orientation MY
}

# Query pair over the score unit, flush with the north edge
set x [snap [expr {$core_lx + 0.30 * ($core_ux - $core_lx)}] $site_width]
set y [expr {floor(($core_uy - $query_height) / 0.27) * 0.27}]
lassign $queries left right
place_macro -macro_name $left  -location [list $x $y] -orientation R0
set x [snap [expr {$x + $macro_width + $site_width / 2}] $site_width]
place_macro -macro_name $right -location [list $x $y] -orientation MY

# ============================================================================
# Halos and channels
# ============================================================================
# A halo keeps cells off every macro edge. A soft blockage in front of
# each pin edge keeps the global placer out of the channel, so hold and
# repair buffers at the macro pins still find room there.
set halo     1.0
set reserved 5.0

foreach name [concat $accumulators $queries] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    set halo_dbu [expr {round($halo * $dbu)}]
    $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0

    if {[$inst getOrient] eq "R0"} {
        set channel [list [expr {$lx - $halo - $reserved}] $ly [expr {$lx - $halo}] $uy]
    } else {
        set channel [list [expr {$ux + $halo}] $ly [expr {$ux + $halo + $reserved}] $uy]
    }
    lassign $channel cx1 cy1 cx2 cy2
    set blockage [odb::dbBlockage_create $block \
        [expr {round($cx1 * $dbu)}] [expr {round($cy1 * $dbu)}] \
        [expr {round($cx2 * $dbu)}] [expr {round($cy2 * $dbu)}]]
    $blockage setSoft
}
