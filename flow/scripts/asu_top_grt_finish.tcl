# ============================================================================
# asu_top_grt_finish.tcl : the H-tree's own wires after global routing
# ============================================================================
# POST_GLOBAL_ROUTE_TCL of the top. asu_top_grt_layers.tcl keeps a copy of
# the wires of each net that the H-tree script routed; a net that lost its
# wires in the stage gets them back here, entry for entry, and the copies
# are removed before the database is written.
if {![info exists ::asu_wire_keep] || ![llength $::asu_wire_keep]} {
    error "asu_top_grt_finish: no kept wires in this session (asu_top_grt_layers.tcl)"
}
set restored {}
foreach pair $::asu_wire_keep {
    lassign $pair net copy
    if {[$net getWire] eq "NULL"} {
        [odb::dbWire_create $net] append [$copy getWire]
        lappend restored [$net getName]
    }
    odb::dbNet_destroy $copy
}
puts "asu_top_grt_finish: [llength $::asu_wire_keep] kept nets, wires put back on [llength $restored]: [join $restored { }]"
