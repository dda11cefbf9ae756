# ============================================================================
# grt_pre.tcl
# Clock rules and antenna diodes before global route
# ============================================================================

# Steps of the top in the global-route stage (flow/scripts/global_route.tcl):
#   port_diodes     the stage's port diodes moved beside their first loads,
#                   before they are legalized
#   cells_off_rows  cells that the design repair left off the rows moved onto
#                   the nearest row, before the repair runs again
# The partition's pins all lie on its south edge, where the stage sets the
# diodes, and its design repair has always found rows within reach, so it
# defines neither.  Settings of the stage keep hold repair to the routed
# database at the top (GRT_HOLD_REPAIR) and allow eight design-repair
# attempts (GRT_DESIGN_REPAIR_ATTEMPTS).

source $::env(FRM_ROOT)/flow/frm_top/hooks/common_wire_rc.tcl
set_top_wire_rc

# The clock tree's wide-spacing rules are taken off.  Round the
# interleaver the global router otherwise drops them itself, one net at a
# time and restarting each time, and did not finish.
set block [ord::get_db_block]
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "Clock nets without their non-default rule: $rules"

# The partition's abstract gives no antenna figures, so the top's router
# cannot see the gates behind a partition input.  Each such net gets a
# diode beside the partition pin and one beside the gate that drives it.
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_h [expr {round(3.78 * $dbu)}]

proc boundary_diode {name net x y} {
  set inst [odb::dbInst_create $::block $::diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count   0
set drivers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frm_part"} {
    continue
  }

  # A pin lies on the partition edge that faces the spine, so its diode
  # goes one row outside that edge
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
      set y [expr {[$outline yMin] - 2 * $row_h}]
    } else {
      set y [expr {[$outline yMax] + $row_h}]
    }
    boundary_diode part_diode_$count $net $x $y
    incr count

    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $drivers [$net getName]]} {
      dict set drivers [$net getName] [list $net [$driver getInst]]
    }
  }
}

dict for {name entry} $drivers {
  lassign $entry net gate
  boundary_diode driver_diode_$count $net {*}[$gate getLocation]
  incr count
}
puts "Boundary diodes: $count ([dict size $drivers] beside drivers)"

global_connect
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)

# The stage's own port diodes are set on the core's south edge, which suits
# the partition, whose pins are all there.  The top's pins lie on all four
# edges, so before the stage legalizes them each diode is moved beside the
# first cell that its port feeds.
proc step_port_diodes {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match port_diode_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && ![[$load getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} {
        $inst setLocation {*}[$load getLocation]
        incr moved
        break
      }
    }
  }
  puts "Port diodes moved beside their loads: $moved"
}

# The design repair after global routing put wire buffers (u_ilv/wire7592,
# wire7640, r10) where its own legalization, which reaches 500 sites and 100
# rows, found no free site (DPL-0036), and the stage stopped.  Each cell that
# it added off the rows is then moved to the nearest point of the nearest
# row, and the stage legalizes and repairs again.
proc step_cells_off_rows {insts} {
  set rows [lmap row [$::block getRows] {$row getBBox}]
  set moved 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set on_row 0
    foreach row $rows {
      if {$y == [$row yMin] && $x >= [$row xMin] && $x < [$row xMax]} {
        set on_row 1
        break
      }
    }
    if {$on_row} {
      continue
    }
    set best {}
    set distance inf
    foreach row $rows {
      set row_x [expr {max([$row xMin], min($x, [$row xMax] - [[$inst getMaster] getWidth]))}]
      set d     [expr {abs($row_x - $x) + abs([$row yMin] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best     [list $row_x [$row yMin]]
      }
    }
    puts [format "Off the rows: %s at (%.1f, %.1f) um, moved %.1f um" [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
    $inst setLocation {*}$best
    incr moved
  }
  puts "Cells moved onto rows: $moved"
}
