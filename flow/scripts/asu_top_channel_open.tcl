# ============================================================================
# asu_top_channel_open.tcl : open the east channel to repair buffers
# ============================================================================
# PRE_RESIZE_TCL hook of the top, run after global placement. The
# floorplan puts a hard placement blockage over the channel between the
# east partitions, so that the global placer leaves it to the wires that
# cross it (asu_top_floorplan.tcl, "East channel"). Here that blockage is
# made soft: design and timing repair, the H-tree script and the clock
# tree builder may then put buffers on the channel's rows, and the
# legalizer, which ignores soft blockages, keeps them there. The notch's
# blockage stays hard.

set block [ord::get_db_block]
set south [$block findInst u_partition2]
set north [$block findInst u_partition3]
if {$south eq "NULL" || $north eq "NULL"} {
    error "asu_top_channel_open: u_partition2 or u_partition3 not found"
}
set south_box [$south getBBox]
set north_box [$north getBBox]
set channel [list [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]

set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $channel} {
        if {[$blockage isSoft]} {
            error "asu_top_channel_open: the channel's blockage is soft already"
        }
        $blockage setSoft
        incr opened
    }
}
if {$opened != 1} {
    error "asu_top_channel_open: expected one hard blockage over the east channel\
        ([join $channel { }] dbu), found $opened"
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $channel 1] && [$box yMax] <= [lindex $channel 3]
        && [$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2]} {
        incr rows
    }
}
if {$rows == 0} {
    error "asu_top_channel_open: the east channel has no rows"
}
puts "asu_top_channel_open: east channel blockage made soft, $rows rows across it"
