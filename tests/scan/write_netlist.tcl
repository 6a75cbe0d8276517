# ============================================================================
# write_netlist.tcl : write a database's netlist without supply pins
# ============================================================================
read_db $::env(ASU_SCAN_DB)
write_verilog $::env(ASU_SCAN_NETLIST)
