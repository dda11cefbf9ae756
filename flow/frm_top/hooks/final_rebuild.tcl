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

# DEF carries no global connection rules, which the fill cells need
add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

write_db $::env(REBUILD_ODB)
