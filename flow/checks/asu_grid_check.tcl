# ============================================================================
# asu_grid_check.tcl : supply connectivity of a placed database
# ============================================================================
read_db $::env(ASU_ODB)

foreach net {VDD VSS} {
    check_power_grid -net $net
}
