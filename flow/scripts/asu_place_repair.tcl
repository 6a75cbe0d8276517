# ============================================================================
# asu_place_repair.tcl : setup repair after placement, SS path report
# ============================================================================

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every supply pin reaches the grid, now that the tie cells are legal
foreach net {VDD VSS} {
    check_power_grid -net $net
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
