# ============================================================================
# asu_handoff_views.tcl : top timing view and L-shaped abstract, one corner
# ============================================================================
# Run through ORFS 'make run' with CORNERS set to one corner, as the
# partition's views are, because with several corners loaded the fast view
# gets the slow clock-to-output. The partitions are timed by their own
# views of that corner.

set view_corner $::env(CORNERS)
set views $::env(ASU_VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The top's SDC drives every input with a BUFx4, and write_timing_model
# would count the clock's driver into every arc. The drivers are left out
# while it is read, as the partition's SDC leaves them out for its views.
rename set_driving_cell asu_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/asu_top.sdc
rename set_driving_cell {}
rename asu_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The source latency stays with the chip's tree
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name asu_top_$view_corner $views/asu_top_$view_corner.lib

# ============================================================================
# L-shaped abstract
# ============================================================================
# The die is a rectangle in the database, with the notch under a hard
# placement blockage at its north-east corner. The abstract keeps every
# layer's obstruction inside the L and carries the L as OVERLAP shapes, so
# that the chip can place and route in the notch.
proc lef_rect {box} {
    upvar #0 dbu dbu
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

if {$view_corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch [list [$box xMin] [$box yMin]]
        }
    }
    if {$notch eq ""} {
        error "asu_handoff_views: no hard blockage at the die's north-east corner"
    }
    lassign $notch notch_lx notch_ly
    set pieces [list \
        [list [$die xMin] [$die yMin] [$die xMax] $notch_ly] \
        [list [$die xMin] $notch_ly $notch_lx [$die yMax]]]

    # The notch's own routing obstructions would mark every layer as
    # occupied, the bump layer Pad too, so they are dropped in this
    # session, which writes no database.
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_lx && [$box yMin] >= $notch_ly} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    set rectangle $views/asu_top_rectangle.lef
    write_abstract_lef -bloat_occupied_layers $rectangle
    set stream [open $rectangle]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    file delete $rectangle

    # Each obstruction is cut to its parts in the two rectangles of the L
    set output {}
    set layers {}
    set section none
    foreach line $lines {
        if {$section eq "none"} {
            lappend output $line
            if {$line eq "  OBS"} {
                set section obstructions
                set layer ""
            }
        } elseif {$section eq "done"} {
            lappend output $line
        } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
            lappend layers $layer
            set shapes($layer) {}
        } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} $line -> x1 y1 x2 y2] && $layer ne ""} {
            lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] lx ly ux uy
            foreach piece $pieces {
                lassign $piece piece_lx piece_ly piece_ux piece_uy
                set clipped [list [expr {max($lx, $piece_lx)}] [expr {max($ly, $piece_ly)}] \
                    [expr {min($ux, $piece_ux)}] [expr {min($uy, $piece_uy)}]]
                if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
                    lappend shapes($layer) [lef_rect $clipped]
                }
            }
        } elseif {$line eq "  END"} {
            foreach name $layers {
                if {[llength $shapes($name)]} {
                    lappend output "    LAYER $name ;" {*}$shapes($name)
                }
            }
            # OVERLAP comes last: the kit's technology LEF leaves it out,
            # and OpenROAD's reader skips the rest of an OBS after a layer
            # that it does not know (ODB-0176).
            lappend output "    LAYER OVERLAP ;"
            foreach piece $pieces {
                lappend output [lef_rect $piece]
            }
            lappend output $line
            set section done
        } else {
            error "asu_handoff_views: unexpected line in the abstract's obstructions: $line"
        }
    }
    if {$section ne "done"} {
        error "asu_handoff_views: the abstract $rectangle has no obstructions"
    }

    set stream [open $views/asu_top.lef w]
    puts $stream [join $output \n]
    close $stream
}
