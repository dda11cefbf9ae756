# ============================================================================
# finish.tcl
# Fill, supplies, spare-cell map and final database
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open.tcl
level_hook pre

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output [file rootname $::env(STAGE_OUTPUT)]
set folder [file dirname $::env(STAGE_OUTPUT)]

# The spare tie nets take a suffix, because Verilog keeps nets and
# instances in one name space
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_tie\d+$} [$net getName]]} {
    $net rename [$net getName]_net
  }
}

# Fill and supplies
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose

# Placement blockages are spent, and the stream would carry them as a layer
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Areas
# ============================================================================

proc area_um2 {inst} {
  set box [$inst getBBox]
  return [expr {[$box getDX] * [$box getDY] / double([[ord::get_db_block] getDbUnitsPerMicron] ** 2)}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set decap_area 0.0
set fill_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $inst]}]
  } elseif {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + [area_um2 $inst]}]
  } elseif {[string match sg13g2_fill_* $name]} {
    set fill_area [expr {$fill_area + [area_um2 $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $inst]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area_um2 $inst]}]
    }
  }
}
set free_area [expr {$row_area - $cell_area}]
puts [format "Utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts [format "Decap: %.0f um2 of %.0f um2 of row left after routing (%.1f%%), fill %.0f um2" \
  $decap_area $free_area [expr {100.0 * $decap_area / $free_area}] $fill_area]

# ============================================================================
# Spare cells
# ============================================================================

# Each group's centre, and the farthest flop from its nearest group
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set centres {}
dict for {group insts} $groups {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend centres [list $group [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set farthest 0.0
set flop     ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near 1e9
  foreach centre $centres {
    lassign $centre group gx gy
    set near [expr {min($near, hypot($x - $gx, $y - $gy))}]
  }
  if {$near > $farthest} {
    set farthest $near
    set flop     [$inst getName]
  }
}
puts [format "Spares: %d groups, %.0f um2 (%.2f%% of cells), farthest flop %.1f um (%s)" \
  [dict size $groups] $spare_area [expr {100.0 * $spare_area / $cell_area}] $farthest $flop]

# Map for metal ECOs: every spare cell and the tie net on its inputs
set map [open $folder/spare_cells.txt w]
puts $map [format "%-6s %-16s %-18s %10s %10s %-6s %s" \
  group instance cell x_um y_um orient inputs]
dict for {group insts} $groups {
  foreach inst $insts {
    set box    [$inst getBBox]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
      }
    }
    puts $map [format "%-6s %-16s %-18s %10.2f %10.2f %-6s %s" $group [$inst getName] \
      [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [join $inputs ,]]
  }
}
close $map

if {$spare_area < $::env(SPARE_AREA_MIN_PCT) / 100.0 * $cell_area} {
  utl::error FLW 40 "spare cells cover less than $::env(SPARE_AREA_MIN_PCT)% of the cell area"
}
if {$farthest > $::env(SPARE_DISTANCE_MAX_UM)} {
  utl::error FLW 41 "$flop lies [format %.1f $farthest] um from the nearest spare group"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches.
level_hook post

write_db  $::env(STAGE_OUTPUT)
write_def $output.def
write_verilog $output.v
