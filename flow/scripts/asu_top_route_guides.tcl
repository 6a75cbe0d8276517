# ============================================================================
# asu_top_route_guides.tcl : global routes for the router, from the guides
# ============================================================================
# Without timing repair at global routing, the stage's last incremental
# route leaves the database without its routes, and detailed routing then
# stops. The guides that the stage wrote are read back instead.
if {![grt::have_routes]} {
    read_guides [file join $::env(RESULTS_DIR) route.guide]
}
if {![grt::have_routes]} {
    error "asu_top_route_guides: no global routes after reading route.guide"
}

# Every net that global routing gave no guide must come with wires of its
# own (the H-tree script routes eight nets itself). In run T20 two of them,
# htree_arm_south and tap_clk_u_partition2, had their wires in 4_cts.odb
# and none in 5_1_grt.odb; detailed routing then ran 73 minutes before the
# stage's final check stopped it. So the check is made here, before it.
set asu_unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] > 0} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend asu_unrouted [$net getName]
    }
}
if {[llength $asu_unrouted]} {
    error "asu_top_route_guides: [llength $asu_unrouted] nets have neither guides nor wires: [join $asu_unrouted { }]"
}
puts "asu_top_route_guides: every net without a guide has wires"
