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

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The spine's centre line lies midway between the partitions' facing
# edges. Each M7 pair (0.544 + 0.544 + 0.544 um) is set so that the line
# falls in the middle of the 18.4 um gap between pairs: at a fixed offset
# of 2 um a VDD strap covered it once the partitions shrank, and the feed
# was routed on M5.
set west_edge {}
set east_edge {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "asu_partition"} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lappend west_edge [$box xMax]
        } else {
            lappend east_edge [$box xMin]
        }
    }
}
if {[llength $west_edge] != 2 || [llength $east_edge] != 2} {
    error "asu_top_pdn: expected two partitions in R0 and two mirrored"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set axis [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2.0 / $dbu}]
set m7_pitch 20.0
set m7_pair  [expr {3 * 0.544}]
set m7_offset [format %.3f [expr {fmod($axis - $m7_pair - ($m7_pitch - $m7_pair) / 2.0 + 10 * $m7_pitch, $m7_pitch)}]]
puts "asu_top_pdn: spine axis at $axis um, M7 strap offset $m7_offset um"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 4.0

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
