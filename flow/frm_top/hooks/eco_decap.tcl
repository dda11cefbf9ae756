# ============================================================================
# eco_decap.tcl
# Decap cleared beside the cells that a repair round places
# ============================================================================

# Decap takes three quarters of the row space that routing leaves, and round
# the interleaver the new and resized cells found no free site within reach
# (59 cells, DPL-0036, r09).  Before the round's legalization, decap cells
# within 15 um along the row and one row up or down of each such cell go.
proc clear_decap_beside {insts} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round(15.0 * $dbu)}]
  set rows   [expr {round(3.78 * $dbu)}]

  # Windows by row, so that each decap meets only those of its own row
  set windows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    for {set y [expr {[$box yMin] - $rows}]} {$y <= [$box yMin] + $rows} {incr y $rows} {
      dict lappend windows [expr {$y / $rows}] $window
    }
  }
  set removed 0
  foreach decap [$block getInsts] {
    if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} {
      continue
    }
    set box [$decap getBBox]
    set row [expr {[$box yMin] / $rows}]
    if {![dict exists $windows $row]} {
      continue
    }
    foreach window [dict get $windows $row] {
      lassign $window x1 x2
      if {[$box xMax] > $x1 && [$box xMin] < $x2} {
        odb::dbInst_destroy $decap
        incr removed
        break
      }
    }
  }
  puts "Decap cells removed beside [llength $insts] cells: $removed"
}

# Before the stage legalizes, the cells to place are the ones that the
# round has not locked
proc step_before_legalize {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
        && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  clear_decap_beside $insts
}
