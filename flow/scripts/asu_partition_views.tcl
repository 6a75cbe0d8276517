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
