# ============================================================================
# asu_partition_views.tcl : partition timing view and abstract, one corner
# ============================================================================
# Run through ORFS 'make run' with CORNERS set to one corner, so that the
# session holds that corner's Liberty alone. With several corners loaded,
# the fast view gets the slow clock-to-output. The SDC is read with
# ::asu_views set, which leaves out the port drivers, because
# write_timing_model would count the clock driver into every arc.

set view_corner $::env(CORNERS)
set source $::env(ASU_VIEW_SOURCE)
set views  $::env(ASU_VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb

set ::asu_views 1
read_sdc constraints/asu_partition.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and clocks by stage
set stage [string index $source 0]
set spef  $::env(RESULTS_DIR)/$source.spef
if {$stage >= 6 && [file exists $spef]} {
    read_spef $spef
} elseif {$source eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The source latency stays with the top's tree
set_clock_latency -source 0 [all_clocks]

# Mean register latency from the clock pin, for the top's tree to match
set latency_file [open $views/asu_partition_latency_$view_corner.txt w]
puts $latency_file [format %.1f [mean_clock_arrival clk]]
close $latency_file

write_timing_model -library_name asu_partition_$view_corner $views/asu_partition_$view_corner.lib
# The abstract obstructs every occupied layer over the whole die, so that
# the placed and the routed partition give the same LEF and the top can be
# placed against the placed one. The writer bounds each obstruction by the
# shapes found, which reach further once routed (0.175 um from the south
# edge against 2.137 um placed, run P7), so each is widened to the die.
if {$view_corner eq "slow"} {
    set lef $views/asu_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set in [open $lef r]
    set lines [split [read $in] "\n"]
    close $in
    set out {}
    set in_obs 0
    set widened 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
        } elseif {$in_obs && $word eq "RECT"} {
            regsub {RECT.*$} $line $die_rect line
            incr widened
        } elseif {$in_obs && $word ne "LAYER"} {
            error "asu_partition_views: unexpected line in the abstract's OBS: $line"
        }
        lappend out $line
    }
    if {$widened == 0} {
        error "asu_partition_views: the abstract has no obstruction to widen"
    }
    set file [open $lef w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "asu_partition_views: $widened obstructions widened to the die, $die_rect"
}
