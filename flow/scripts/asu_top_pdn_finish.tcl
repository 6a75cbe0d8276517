# ============================================================================
# asu_top_pdn_finish.tcl : the pin band's grid obstructions taken away
# ============================================================================
# POST_PDN_TCL of the top. asu_top_pdn.tcl obstructs M5 and M6 over the
# read data pin band while the grid is built, so that no strap runs there;
# the router then gets the band's tracks back.
if {![info exists ::asu_pin_band_obstructions] || [llength $::asu_pin_band_obstructions] != 2} {
    error "asu_top_pdn_finish: the pin band's obstructions were not made in this session"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach obstruction $::asu_pin_band_obstructions {
    set box [$obstruction getBBox]
    puts [format "asu_top_pdn_finish: obstruction on %s over %.3f %.3f %.3f %.3f um removed" \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    odb::dbObstruction_destroy $obstruction
}
# No supply shape of M5 or M6 may be left in the band
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M5 M6}} {
                continue
            }
            foreach obstruction_box $::asu_pin_band_boxes {
                lassign $obstruction_box x0 y0 x1 y1
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    error "asu_top_pdn_finish: [$net getName] has an $layer shape in the pin band"
                }
            }
        }
    }
}
