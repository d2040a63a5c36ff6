# ============================================================================
# write_def.tcl : DEF of a saved stage
# ============================================================================
read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(RESULTS)/$::env(STAGE).def
