# ============================================================================
# asu_top_grt_layers.tcl : global-route capacity of the horizontal layers
# ============================================================================
# PRE_GLOBAL_ROUTE_TCL hook of the top. Every signal between the spine and
# the hub crosses the 9.636 um east channel on M2, M4 and M6, since the
# partitions block M1 to M6 and M7 runs north-south. With the platform's
# 25% adjustment on every layer and rows in the channel (run T11), global
# routing could not fit them: 595 channel gcells one or two tracks over,
# and about 33 nets pushed across the partitions where the horizontal
# layers have no capacity (9,169 gcells), and the congestion reports of
# 48 extra iterations stayed at about 10,000 gcells over. M4 and M6 carry long straight runs there and
# few pins anywhere, so their adjustment drops to 5%: about 70 more tracks
# through the channel. With that, the second attempt of T11 ended its 30
# extra iterations at 32 overflow (M2 4, M4 21, M6 7), still falling, so
# M2, where the cells' pins are reached, drops from 25% to 20% only, and
# the stage gets 60 extra iterations (GLOBAL_ROUTE_ARGS in config.mk).
# Set here rather than in the platform's FASTROUTE_TCL, which the placer
# reads at the floorplan, so that placement is unchanged.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
puts "asu_top_grt_layers: M2 at 20%, M4 and M6 at 5% adjustment, M3, M5 and M7 as the platform sets them"

# ============================================================================
# The H-tree's own wires
# ============================================================================
# The H-tree script routes eight clock nets itself, and global routing
# gives them no guide. In run T20c two of them, htree_arm_south and
# tap_clk_u_partition2, lost their wires in the stage's incremental route
# after design repair (global_route -end_incremental), though no instance
# on them had moved, and detailed routing then left them open. Each net
# that has wires at this point (the tree's own) gets a copy of them on a
# net without pins, and asu_top_grt_finish.tcl (POST_GLOBAL_ROUTE_TCL)
# puts back the wires of any that lost them and removes the copies.
set ::asu_wire_keep {}
set asu_block [ord::get_db_block]
foreach net [$asu_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set copy [odb::dbNet_create $asu_block "asu_wire_keep_[llength $::asu_wire_keep]"]
    [odb::dbWire_create $copy] append [$net getWire]
    lappend ::asu_wire_keep [list $net $copy]
}
puts "asu_top_grt_layers: the wires of [llength $::asu_wire_keep] routed nets kept: [join [lmap pair $::asu_wire_keep {[lindex $pair 0] getName}] { }]"
