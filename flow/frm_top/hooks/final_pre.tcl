# ============================================================================
# final_pre.tcl
# Finish on a database read back from DEF
# ============================================================================

# After the repair rounds on the routed top, filler_placement never
# returned: one instance-name lookup ran for over twenty minutes, while the
# routed database before the repair filled in a second.  A copy written as
# DEF and read back into a new database filled in a second too (r09).  So
# the stage's input is written as DEF and read back, and the stage runs
# again on that copy in a session of its own, whose output is the stage's.
if {![info exists ::env(FINAL_FROM_DEF)]} {
  set folder [file dirname $::env(STAGE_OUTPUT)]
  write_def $folder/input.def

  set ::env(REBUILD_DEF)    $folder/input.def
  set ::env(REBUILD_ODB)    $folder/input.odb
  set ::env(FINAL_FROM_DEF) 1
  set openroad [list openroad -exit -no_init -threads $::env(NUM_CORES)]
  exec {*}$openroad $::env(FRM_ROOT)/flow/frm_top/hooks/final_rebuild.tcl >@ stdout 2>@ stderr

  set ::env(STAGE_INPUT) $folder/input.odb
  exec {*}$openroad $::env(FRM_ROOT)/flow/scripts/finish.tcl >@ stdout 2>@ stderr
  exit
}

# ============================================================================
# Decap after the routed rounds
# ============================================================================

# The routed rounds clear decap beside each cell that they place, and r10
# ended with decap in 53.3% of the row space left after routing.  The decap
# is placed again here, ahead of the fill cells.  The kit's decap cells are
# spacers, which insert_decap does not place beside others of their kind
# (DPL-0054), so the old ones go first.  Only Metal1 lies inside them, and
# the top routes signals on Metal2 and above, so the routed wires stay
# clean.
proc decap_share {} {
  set block [ord::get_db_block]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set rows  [$block getRows]
  set row_area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu2}]
  }
  set cell_area  0.0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set area [expr {[$box getDX] * [$box getDY] / $dbu2}]
    if {[[$inst getMaster] isBlock]} {
      foreach row $rows {
        set row_box [$row getBBox]
        set dx [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
        set dy [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set row_area [expr {$row_area - $dx * $dy / $dbu2}]
        }
      }
    } elseif {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      set decap_area [expr {$decap_area + $area}]
    } elseif {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set left [expr {$row_area - $cell_area}]
  return [list [expr {100.0 * $decap_area / $left}] $decap_area $left]
}

lassign [decap_share] share decap_area left_area
puts [format "Decap before the top-up: %.1f%% of %.0f um2 of free rows" $share $left_area]

# insert_decap's own count came out 12% over the placed width (r10's
# database), so the target is scaled by the share reached, at most three
# passes.  Each pass needs the drop analysis again.
set row_h     3.78
set target_um [expr {$::env(DECAP_FINAL_PCT) / 100.0 * $left_area / $row_h}]
set_pdnsim_net_voltage -net VDD -voltage 1.08
for {set pass 1} {$pass <= 3 && $share < $::env(DECAP_FINAL_PCT)} {incr pass} {
  remove_fillers
  analyze_power_grid -net VDD
  insert_decap -target_cap $target_um -cells {sg13g2_decap_8 3.84 sg13g2_decap_4 1.92}
  lassign [decap_share] share decap_area left_area
  puts [format "Decap after pass %d: %.1f%% of %.0f um2 of free rows" $pass $share $left_area]
  set target_um [expr {$target_um * $::env(DECAP_FINAL_PCT) / $share}]
}
global_connect
check_placement -verbose
