# ============================================================================
# decap_west_removed.tcl
# Final partition with no decap west of x = 700 um
# ============================================================================

# Run as: CASE_INPUT=IN.odb CASE_OUTPUT=OUT.odb openroad -exit -no_init tests/cases/decap_west_removed.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [[$inst getBBox] xMax] < 700 * $dbu} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "decap_west_removed: $removed decap cells removed"

write_db $::env(CASE_OUTPUT)
