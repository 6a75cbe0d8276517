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

# Leaf buffers far from their registers move to them, and register clock
# pins far from their leaf buffer move to a sibling buffer, before the
# trees are padded: padded first (run T20), the hub's tree came 21 ps
# later at SS once its leaves had moved, hold repair then put up to four
# delay cells on the packet inputs into its registers, and setup at SS
# read -55.6 ps at global routing on pkt_data[40].
source [file join [file dirname [info script]] asu_top_clock_split.tcl]

htree_pad_trees

# The tree's own buffers and pads were added by odb, so their supply pins
# are tied here.
global_connect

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
