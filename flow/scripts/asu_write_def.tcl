# ============================================================================
# asu_write_def.tcl : write a database as DEF for pictures
# ============================================================================
read_db $::env(ASU_ODB)
write_def $::env(ASU_DEF)
exit
