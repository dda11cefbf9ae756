# ============================================================================
# gpl_pre.tcl
# Register fields placed after global placement
# ============================================================================

# The floorplan's regions name fields for the through-bus stages, the
# add-bus registers and each packer.  After global placement the members of
# each region are set on a grid inside its field, in their placed order,
# and held there while an incremental placement draws their logic after
# them.  The members are then free again for legalization, and the regions
# go, since the later stages would read them as fences.
proc spread_into {region} {
  set box     [lindex [$region getBoundaries] 0]
  set members [lsort -command by_x [$region getRegionInsts]]
  set count   [llength $members]
  if {$count == 0} {
    return
  }
  set width   [$box getDX]
  set height  [$box getDY]
  set columns [expr {max(1, int(ceil(sqrt($count * double($width) / $height))))}]
  set rows    [expr {int(ceil($count / double($columns)))}]
  set step_x  [expr {$width / $columns}]
  set step_y  [expr {$height / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $members [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
    set row 0
    foreach inst [lsort -command by_y $slice] {
      $inst setLocation [expr {[$box xMin] + $column * $step_x}] [expr {[$box yMin] + $row * $step_y}]
      $inst setPlacementStatus FIRM
      incr row
    }
  }
  puts [format "Field %s: %d cells on %d columns and %d rows" [$region getName] $count $columns $rows]
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

rename ::global_placement ::global_placement_stock
proc ::global_placement {args} {
  uplevel 1 [list global_placement_stock {*}$args]

  set block   [ord::get_db_block]
  set regions [$block getRegions]
  set members {}
  foreach region $regions {
    spread_into $region
    lappend members {*}[$region getRegionInsts]
  }
  uplevel 1 [list global_placement_stock -incremental {*}$args]

  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  foreach region $regions {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
  rename ::global_placement {}
  rename ::global_placement_stock ::global_placement
}
