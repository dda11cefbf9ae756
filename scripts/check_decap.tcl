# ============================================================================
# check_decap.tcl
# Decap share of the row space left after routing
# ============================================================================

# Run as: CHECK_DATABASE=build/LEVEL/final/LEVEL.odb openroad -exit -no_init scripts/check_decap.tcl

# Target of the specification
set share_min_pct 60.0

if {![info exists ::env(CHECK_DATABASE)]} {
  puts "FAIL decap_share: CHECK_DATABASE names no database"
  exit 1
}
set database $::env(CHECK_DATABASE)
if {![file readable $database]} {
  puts "FAIL decap_share: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {dx dy} {
  return [expr {$dx * $dy / double($::dbu * $::dbu)}]
}

# ============================================================================
# Rows
# ============================================================================

set rows     [$block getRows]
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area_um2 [$box dx] [$box dy]]}]
}
if {[llength $rows] == 0} {
  puts "FAIL decap_share: $database has no rows"
  exit 1
}

# Row area under a macro holds no cell, so it is left out
set covered 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach row $rows {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
    set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + [area_um2 $dx $dy]}]
    }
  }
}
set row_area [expr {$row_area - $covered}]

# ============================================================================
# Cells
# ============================================================================

set cell_area  0.0
set decap_area 0.0
set fill_area  0.0
set decaps     0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set area [area_um2 [$box getDX] [$box getDY]]
  if {[string match sg13g2_decap_* $master]} {
    set decap_area [expr {$decap_area + $area}]
    incr decaps
  } elseif {[string match sg13g2_fill_* $master]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Share
# ============================================================================

# The space left after routing is the row area less every standard cell
# other than fill and decap.
set left_area [expr {$row_area - $cell_area}]
set share     [expr {$left_area > 0 ? 100.0 * $decap_area / $left_area : 0.0}]
set result    [expr {$share >= $share_min_pct ? "PASS" : "FAIL"}]
puts [format "%s decap_share: %.1f%%, at least %.0f%%: %d decap cells of %.0f um2 in %.0f um2 of row space left after routing\
 (row area %.0f um2 outside macros less %.0f um2 of standard cells other than fill and decap), fill %.0f um2" \
  $result $share $share_min_pct $decaps $decap_area $left_area $row_area $cell_area $fill_area]
exit [expr {$result eq "FAIL"}]
