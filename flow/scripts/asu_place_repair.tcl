# ============================================================================
# asu_place_repair.tcl : setup repair after placement, SS path report
# ============================================================================

# ============================================================================
# Fanout bound
# ============================================================================
# A select net of the drain unit drove 66 loads over 85.6 um of M2 to M4
# once routed (run P11), and its far loads read 349.6 ps of slew at FF
# against 320 ps, where placement parasitics had given 109.6 ps. Nets are
# split here to at most 48 loads, so that a net of that kind is driven in
# two parts from beside its loads, each with about half the wire. The
# bound stays in this session's constraints only.
#
# Wires are bounded too, where the level's configuration sets
# ASU_MAX_WIRE_LENGTH. On M2, the most resistive routing layer (46.2 ohm
# and 0.185 fF a micron in the platform's RC), a wire alone ramps in about
# 1.1 r c L^2, which is 160 ps at 130 um, half the 320 ps limit, and the
# rest is left for the driver and for extraction, which read the
# partition's net above three times slower than placement did.
estimate_parasitics -placement
set_max_fanout 48 [current_design]
set wire_bound {}
if {[info exists ::env(ASU_MAX_WIRE_LENGTH)] && $::env(ASU_MAX_WIRE_LENGTH) ne ""} {
    set wire_bound [list -max_wire_length $::env(ASU_MAX_WIRE_LENGTH)]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$wire_bound
detailed_placement

# The repair places its repeaters along each net's Steiner tree, which at
# the top runs over the partitions, and the legalizer then moves such a
# repeater to the nearest row: in run T18 wire13786 went 98 um south into
# the east channel, 186 um from its driver, and its input read 357.8 ps of
# slew at SS against 320 ps. A second repair on the legal positions, on
# T18's placement, found 272 such nets and put 246 buffers on them; that
# net's longest leg came to 142 um. Where ASU_REPAIR_WIRE_PASSES is above
# 1, the repair runs again on the legal positions until it inserts no
# buffer or the passes are spent.
set wire_passes 1
if {[info exists ::env(ASU_REPAIR_WIRE_PASSES)] && $::env(ASU_REPAIR_WIRE_PASSES) ne ""} {
    set wire_passes $::env(ASU_REPAIR_WIRE_PASSES)
}
for {set pass 2} {$pass <= $wire_passes} {incr pass} {
    set cells [llength [[ord::get_db_block] getInsts]]
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$wire_bound
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
    puts "asu_place_repair: repair pass $pass on legal positions added $added cells"
    if {$added == 0} {
        break
    }
    # The level's legalizer reach, since new repeaters may stand over a
    # partition again
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every supply pin reaches the grid, now that the tie cells are legal. CI
# sets ASU_GRID_CHECK_APART and runs the same check on the placed database
# in a session of its own, beside its early checks.
if {![info exists ::env(ASU_GRID_CHECK_APART)]} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ============================================================================
# Report at the slow corner
# ============================================================================
# Worst paths with their start, end and the unit of each end, so that long
# paths can be traced to their RTL.
proc unit_of {name} {
    set top [lindex [split $name /] 0]
    if {[string match u_* $top] && [string first / $name] > 0} {
        return $top
    }
    return partition
}

set report_file [file join $::env(REPORTS_DIR) 3_asu_paths.rpt]
set report [open $report_file w]
puts $report "worst setup slack at slow: [format %.1f [sta::worst_slack -max -corner slow]] ps"
puts $report "total negative slack at slow: [format %.1f [sta::total_negative_slack -max -corner slow]] ps"

set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack]

# Worst endpoint of each unit among the 2,000 worst
set worst {}
foreach path_end $path_ends {
    set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $worst $unit]} {
        dict set worst $unit [get_property $path_end slack]
    }
}
puts $report ""
puts $report [format "%-12s  %9s" "end unit" "slack"]
dict for {unit slack} $worst {
    puts $report [format "%-12s  %9.1f" $unit $slack]
}

puts $report ""
puts $report [format "%-9s  %-12s  %-12s  %s" slack "start unit" "end unit" "start -> end"]
foreach path_end [lrange $path_ends 0 39] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%9.1f  %-12s  %-12s  %s -> %s" \
        $slack [unit_of $start] [unit_of $end] $start $end]
}
close $report

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
