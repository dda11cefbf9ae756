# ============================================================================
# spares_east_removed.tcl
# Final partition without its eastern spare groups
# ============================================================================

# Run as: CASE_INPUT=IN.odb CASE_OUTPUT=OUT.odb openroad -exit -no_init tests/cases/spares_east_removed.tcl
#
# Every spare group east of x = 900 um is removed with its tie nets, which
# leaves the east end of the partition without spares and the area under
# 1.5%, and one input of spare_0_1 is cut from its tie cell.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spares and their tie nets are dont_touch, so that is cleared first
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && [[$inst getBBox] xMin] > 900 * $dbu} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_\d+_tie\d+} [$net getName]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
}
foreach inst $spares {
  odb::dbInst_destroy $inst
}

set input [[$block findInst spare_0_1] findITerm A]
[$input getInst] setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
puts "spares_east_removed: [llength $spares] spare cells removed, spare_0_1/A open"

write_db $::env(CASE_OUTPUT)
