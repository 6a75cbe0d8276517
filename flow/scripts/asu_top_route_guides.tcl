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
