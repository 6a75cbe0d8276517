# ============================================================================
# asu_top_cts_finish.tcl : spine trees matched to the taps, then repair
# ============================================================================

if {![info exists ::htree]} {
    error "asu_top_cts_finish: the H-tree was not built in this session (PRE_CTS_TCL)"
}

# ============================================================================
# Spine tree delay
# ============================================================================
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
htree_pad_trees

# The tree's own buffers and pads were added by odb, so their supply pins
# are tied here.
global_connect

# Register clock pins far from their leaf buffer move to a sibling buffer
source [file join [file dirname [info script]] asu_top_clock_split.tcl]

# ============================================================================
# Timing after the tree
# ============================================================================
# The port budgets count from the registers' mean clock arrival, so the
# SDC is read once the tree and its pads stand.
read_sdc $::env(ASU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] asu_clock_report.tcl]
htree_report [file join $::env(REPORTS_DIR) 4_asu_htree_pre_repair.rpt]
asu_clock_report [file join $::env(REPORTS_DIR) 4_asu_clock_pre_repair.rpt]

if {[info exists ::env(ASU_CTS_REPAIR)] && !$::env(ASU_CTS_REPAIR)} {
    return
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
htree_report [file join $::env(REPORTS_DIR) 4_asu_htree.rpt]
asu_clock_report [file join $::env(REPORTS_DIR) 4_asu_clock.rpt]
