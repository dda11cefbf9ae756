# ============================================================================
# final_rebuild.tcl
# Database read back from DEF, with fresh name tables
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(REBUILD_DEF)
write_db $::env(REBUILD_ODB)
