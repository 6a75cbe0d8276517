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
# The abstract obstructs each occupied layer over the bounding box of its
# shapes. Widened to the whole die, so that the placed and the routed
# partition gave the same file, it closed the strips at the partitions'
# edges that the top routes through, and the top's global routing
# overflowed (run T8). The top therefore takes the routed partition's
# abstract from its floorplan on.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/asu_partition.lef
}

# Late and early mean register latency from the clock pin, for the top's
# tree to match like for like: the top pads its spine trees until their
# registers' mean late arrival at SS meets the taps' late arrival plus
# this figure. The figure above is the midpoint of early and late with an
# ideal clock edge; in run T20d the partitions' registers came 248.0 ps
# after their clock pins flat at SS against its 228.2 ps, so that the
# spine, padded to the midpoint, ran 21 ps ahead of the partitions. Read
# after the model is written, with the clock pin driven at the transition
# that the top's tap gives it (20.4 ps at SS at the tap's output in T20d).
set clock_slew 20.0
if {[info exists ::env(ASU_VIEW_CLOCK_SLEW)]} {
    set clock_slew $::env(ASU_VIEW_CLOCK_SLEW)
}
set_input_transition $clock_slew [get_ports clk]
set late  {}
set early {}
foreach pin [all_registers -clock_pins] {
    if {[string match fakeregfile_* [get_property [$pin instance] ref_name]]} {
        continue
    }
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
    error "asu_partition_views: no register clock pin has an arrival"
}
set latency_file [open $views/asu_partition_late_$view_corner.txt w]
puts $latency_file [format "%.1f %.1f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
close $latency_file
