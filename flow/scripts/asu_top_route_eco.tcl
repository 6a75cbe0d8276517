# ============================================================================
# asu_top_route_eco.tcl : routing ECO where detailed routing ended dirty
# ============================================================================
# POST_DETAIL_ROUTE_TCL of the top. Where the router ends with violations
# in its report, the wires of every net in a marker, and of every net
# with a pin within ASU_ROUTE_ECO_HALO um of one, are destroyed and routed
# again from their guides by one more detailed_route on the routed
# database, up to ASU_ROUTE_ECO_ROUNDS rounds of at most
# ASU_ROUTE_ECO_ITERATIONS iterations each. A clean routing is left as
# it is. With no rounds set (the default) the hook only reports the
# router's violations. Run T17's routing stood at 62 violations in its fifth and sixth
# iterations, 49 of them shorts and spacings on M2 at the spine's south
# edge, where the router reworks the same tiles round after round; wires
# routed afresh around a marker give it other starting points.
# The hook is sourced inside a procedure, so the stage's own variables
# are named with '::'.

namespace eval asu_eco {}

# Markers of a router report: a list of {nets {x0 y0 x1 y1}} in microns
proc asu_eco::markers {report} {
    set markers {}
    if {![file exists $report]} {
        error "asu_top_route_eco: no router report $report"
    }
    set file [open $report r]
    set nets {}
    set seen 0
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            set nets {}
            set seen 1
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {!$seen} {
                close $file
                error "asu_top_route_eco: a box without a marker in $report"
            }
            lappend markers [list $nets [list $x0 $y0 $x1 $y1]]
            set seen 0
        }
    }
    close $file
    return $markers
}

# Nets to route again: those named in the markers and those with a pin
# within the halo of a marker
proc asu_eco::nets {markers halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names [dict create]
    set boxes {}
    foreach marker $markers {
        lassign $marker nets box
        foreach name $nets {
            dict set names $name 1
        }
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
            [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]]
    }
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set names [$net getName] 1
                }
            }
            break
        }
    }
    set result {}
    foreach name [dict keys $names] {
        # The report prints names unescaped; the database escapes the
        # brackets of nets that are not ports.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "asu_top_route_eco: marker net $name is not in the database"
        }
        if {[$net isSpecial]} {
            continue
        }
        lappend result $net
    }
    return $result
}

set asu_eco_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
set asu_eco_halo 1.0
if {[info exists ::env(ASU_ROUTE_ECO_HALO)]} {
    set asu_eco_halo $::env(ASU_ROUTE_ECO_HALO)
}
set asu_eco_rounds 0
if {[info exists ::env(ASU_ROUTE_ECO_ROUNDS)]} {
    set asu_eco_rounds $::env(ASU_ROUTE_ECO_ROUNDS)
}
# The ECO's routing runs at most ASU_ROUTE_ECO_ITERATIONS iterations
set asu_eco_iterations 6
if {[info exists ::env(ASU_ROUTE_ECO_ITERATIONS)]} {
    set asu_eco_iterations $::env(ASU_ROUTE_ECO_ITERATIONS)
}
set asu_eco_args {}
set asu_eco_skip 0
foreach arg $::all_args {
    if {$asu_eco_skip} {
        set asu_eco_skip 0
        continue
    }
    if {$arg eq "-droute_end_iter"} {
        set asu_eco_skip 1
        continue
    }
    lappend asu_eco_args $arg
}
lappend asu_eco_args -droute_end_iter $asu_eco_iterations
set asu_eco_markers [asu_eco::markers $asu_eco_report]
puts "asu_top_route_eco: [llength $asu_eco_markers] violations after detailed routing, $asu_eco_rounds ECO rounds set"
for {set asu_eco_round 1} {$asu_eco_round <= $asu_eco_rounds && [llength $asu_eco_markers]} {incr asu_eco_round} {
    set asu_eco_nets [asu_eco::nets $asu_eco_markers $asu_eco_halo]
    foreach net $asu_eco_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "asu_top_route_eco: round $asu_eco_round, wires of [llength $asu_eco_nets] nets destroyed"
    file copy -force $asu_eco_report ${asu_eco_report}.before_eco_$asu_eco_round
    detailed_route {*}$asu_eco_args
    set asu_eco_markers [asu_eco::markers $asu_eco_report]
    puts "asu_top_route_eco: round $asu_eco_round, [llength $asu_eco_markers] violations after it"
}

# The stage fails after this hook when a net is left without wires
# (ORFS's design_is_routed), and then writes no database. Run T20c's
# routing ended so after 73 minutes at 0 violations, and nothing named
# the net. The hook names such nets and keeps the routed database, so
# that the cause can be read and the routing is not lost.
if {![design_is_routed]} {
    puts "asu_top_route_eco: nets without wires after detailed routing:"
    design_is_routed -verbose
    set asu_eco_kept [file join $::env(RESULTS_DIR) 5_2_route_unrouted.odb]
    write_db $asu_eco_kept
    puts "asu_top_route_eco: routed database kept as $asu_eco_kept"
}
