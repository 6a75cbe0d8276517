# ============================================================================
# asu_top_pdn.tcl : top power grid, M1 to M9, partitions joined on M6
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Spine, hub and top straps
# ============================================================================
# Followpins and M5/M6 straps feed the spine's cells. M7, M8 and M9 span
# the die, and M8 and M9 take the bumps, so the top's supply pins are on
# M9. M6 and M8 both run east-west, so the M7 straps join them. The M7
# straps leave the spine's centre line free for the clock feed, and the
# notch's obstructions keep every strap out of the notch.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The read data pin band along the spine's south edge (asu_top_floorplan.tcl)
# has no rows and gets no straps: M5 and M6 are obstructed there while the
# grid is built, and asu_top_pdn_finish.tcl (POST_PDN_TCL) takes the
# obstructions away again, so that the router keeps the band's tracks.
set block [ord::get_db_block]
set ::asu_pin_band_obstructions {}
set band ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == 0 && ![$blockage isSoft]} {
        if {$band ne ""} {
            error "asu_top_pdn: more than one hard blockage on the die's south edge"
        }
        set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$band eq ""} {
    error "asu_top_pdn: no pin band blockage on the die's south edge"
}
set ::asu_pin_band_boxes [list $band]
foreach name {M5 M6} {
    lappend ::asu_pin_band_obstructions \
        [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$band]
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The spine's centre line lies midway between the partitions' facing
# edges, and stays in the middle of a gap between M7 pairs for the clock
# feed: at a fixed offset a VDD strap covered it once the partitions
# shrank, and the feed was routed on M5. The M7 pitch is also chosen so
# that a pair runs over each partition's centre line. The IR analysis
# feeds a hardened partition's current into the middle of each of its M6
# supply pins, and with the nearest M7 strap 7 um away on a 20 um pitch
# the static drop came to 4.43% on VDD (run T11, against 2%). Each M9
# pair lies over an M7 pair, and M8 runs at half the M7 pitch, so that the
# current at a partition's centre line climbs short stacks to M9.
set west_edge {}
set east_edge {}
set west_centre {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "asu_partition"} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lappend west_edge [$box xMax]
            lappend west_centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } else {
            lappend east_edge [$box xMin]
        }
    }
}
if {[llength $west_edge] != 2 || [llength $east_edge] != 2} {
    error "asu_top_pdn: expected two partitions in R0 and two mirrored"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set axis   [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2.0 / $dbu}]
set centre [expr {[tcl::mathfunc::max {*}$west_centre] / $dbu}]

# Pair centres at axis +- (n + 1/2) pitch, one of them on the centre line
set half_pitches [expr {round(($axis - $centre) / 20.0 - 0.5)}]
set m7_pitch  [format %.3f [expr {($axis - $centre) / ($half_pitches + 0.5)}]]
set m7_pair   [expr {3 * 0.544}]
set m7_offset [format %.3f [expr {fmod($axis - $m7_pair - ($m7_pitch - $m7_pair) / 2.0 + 10 * $m7_pitch, $m7_pitch)}]]
set m9_offset [format %.3f [expr {$m7_offset + $m7_pair / 2.0 - 2.4}]]
set m8_pitch  [format %.3f [expr {$m7_pitch / 2.0}]]
puts "asu_top_pdn: spine axis at $axis um, partition centre line at $centre um"
puts "asu_top_pdn: M7 and M9 pitch $m7_pitch um, M7 offset $m7_offset um, M9 offset $m9_offset um, M8 pitch $m8_pitch um"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $m7_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays from M6 up break the deck's cut spacing, so every
# connection above M6 gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions
# ============================================================================
# Each partition brings its M6 straps as supply pins, which the top's M7
# straps cross.
define_pdn_grid -name partitions -macro -cells asu_partition -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.080 0.080}
