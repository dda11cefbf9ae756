# ============================================================================
# pdn.tcl
# Top grid: core ring, TopMetal1 and TopMetal2 straps, macro taps
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open.tcl

# Supply nets of the cells, the counter macros and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The ring's TopMetal2 is wider than 5 um, so under TM2.bR every TopMetal2
# line beside it keeps at least 5 um away: the other rail at exactly the gap,
# the nearest strap at the strap offset.  Straps are under 5 um wide.
set ring_w $::env(PDN_RING_WIDTH_UM)
set ring_s $::env(PDN_RING_GAP_UM)
set tm1_w  $::env(PDN_TM1_WIDTH_UM)
set tm1_p  $::env(PDN_TM1_PITCH_UM)
set tm2_w  $::env(PDN_TM2_WIDTH_UM)
set tm2_p  $::env(PDN_TM2_PITCH_UM)

# Core grid: ring, Metal1 rails in the spine, TopMetal1 straps in the spine
# and channels (the partitions' TopMetal1 is their own), TopMetal2 over all
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths $ring_w \
  -spacings $ring_s -core_offsets $ring_s
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_w -pitch $tm1_p \
  -offset [expr {$tm1_p / 4.0}] -spacing [expr {$tm1_p / 2.0 - $tm1_w}] -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width $tm2_w -pitch $tm2_p \
  -offset [expr {$tm2_p / 4.0}] -spacing [expr {$tm2_p / 2.0 - $tm2_w}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins are joined from the TopMetal2
# straps that cross them
define_pdn_grid -name partition -macro -cells frm_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Counter macros: their supply pins run upright on Metal4 every 5.62 um,
# VDD first, so TopMetal1 straps of the pins' own width lie on each pin and
# carry it straight up to the TopMetal2 straps.  The signal layers stay free
# over the macros.
set sram_w     2.8
set sram_pitch 11.24
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -voltage_domains CORE
add_pdn_stripe  -grid sram -layer TopMetal1 -width $sram_w -pitch $sram_pitch \
  -offset [expr {5.665 - $sram_w / 2.0}] -spacing [expr {$sram_pitch / 2.0 - $sram_w}] \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# ============================================================================
# Bridges from the partitions to the ring
# ============================================================================

# The taps sit on the ring's north and south sides, which otherwise reach the
# core only through the ring's corners and the channel straps.  Each
# partition supply pin that ends at the partition's die-edge band is joined
# to its ring side: a TopMetal2 bridge over the band (above the last core
# strap) takes the pin, and for VDD, whose ring is the outer one, a
# TopMetal1 run from the pin's end passes under the VSS ring.  VDD pins that
# stop short of the band's obstruction edge get no bridge, since their run
# would leave a gap to the pin.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set tech     [[ord::get_db] getTech]
set tm1      [$tech findLayer TopMetal1]
set tm2      [$tech findLayer TopMetal2]
set via      [$block findVia via6_7_3000_4800_2_1_1960_1960]
set core     [$block getCoreArea]
set middle   [expr {([$core yMin] + [$core yMax]) / 2}]
set band_end [expr {round(926.73 * $dbu)}]
set clear    [expr {round(2.5 * $dbu)}]
set pitch    [expr {round(5.0 * $dbu)}]

# Core TopMetal2 straps that fall in a band between the partition pins'
# ends and the core edge would block the bridges, so they go, with their
# vias.
set band_north [$core yMax]
set band_south [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frm_part"} {
    set box [$inst getBBox]
    set end [expr {round(926.32 * $dbu)}]
    if {[$box yMin] > $middle} {
      set band_north [expr {min($band_north, [$box yMin] + $end - $clear - 2 * $dbu)}]
    } else {
      set band_south [expr {max($band_south, [$box yMax] - $end + $clear + 2 * $dbu)}]
    }
  }
}
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getWireShapeType] eq "STRIPE"
          && ([$box yMax] > $band_north || [$box yMin] < $band_south)} {
        lappend straps $box
      }
    }
    # Only the strap's own vias from TopMetal1 go.  Every other stack in
    # its rows (Metal1 rails to the channel straps) stays.
    foreach strap $straps {
      foreach box [$swire getWires] {
        if {[$box isVia] && [[$box getBlockVia] getTopLayer] eq $tm2
            && [$box xMin] >= [$strap xMin] && [$box xMax] <= [$strap xMax]
            && [$box yMin] >= [$strap yMin] && [$box yMax] <= [$strap yMax]} {
          odb::dbSBox_destroy $box
        }
      }
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
}
puts "TopMetal2 straps removed from the bridge bands: $removed"

# Ring sides and the last TopMetal2 core strap on each edge
set strap_north [$core yMin]
set strap_south [$core yMax]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} {
        continue
      }
      if {[$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY]} {
        set side [expr {[$box yMin] > $middle ? "north" : "south"}]
        set ring($name,$side) [list [$box yMin] [$box yMax]]
      } elseif {[$box getWireShapeType] eq "STRIPE" && [$box yMax] <= [$core yMax]} {
        set strap_north [expr {max($strap_north, [$box yMax])}]
        set strap_south [expr {min($strap_south, [$box yMin])}]
      }
    }
  }
}

# Vias stacked along y between two heights, from the first one onwards
proc bridge_vias {swire x from to} {
  set step [expr {$from < $to ? $::pitch : -$::pitch}]
  set y    [expr {$from + $step / 2}]
  while {($step > 0 && $y + $::pitch / 2 <= $to) || ($step < 0 && $y - $::pitch / 2 >= $to)} {
    odb::dbSBox_create $swire $::via $x $y STRIPE
    incr y $step
  }
}

set bridges 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "frm_part"} {
    continue
  }
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set width  [$master getWidth]
  set height [$master getHeight]
  set north  [expr {[$box yMin] > $middle}]
  foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin getTechLayer] ne $tm1} {
          continue
        }
        set long [expr {[$pin yMax] >= $band_end}]
        if {$name eq "VDD" && !$long} {
          continue
        }
        if {$orient in {MY R180}} {
          set x1 [expr {[$box xMin] + $width - [$pin xMax]}]
          set x2 [expr {[$box xMin] + $width - [$pin xMin]}]
        } else {
          set x1 [expr {[$box xMin] + [$pin xMin]}]
          set x2 [expr {[$box xMin] + [$pin xMax]}]
        }
        set x [expr {($x1 + $x2) / 2}]
        lassign $ring(VSS,[expr {$north ? "north" : "south"}]) inner_low inner_high
        lassign $ring(VDD,[expr {$north ? "north" : "south"}]) outer_low outer_high
        if {$north} {
          set pin_end  [expr {[$box yMin] + [$pin yMax]}]
          set obs_edge [expr {[$box yMin] + $band_end}]
          set low      [expr {$strap_north + $clear}]
          if {$name eq "VSS"} {
            odb::dbSBox_create $swire $tm2 $x1 $low $x2 [expr {$inner_low + $clear}] STRIPE
          } else {
            odb::dbSBox_create $swire $tm2 $x1 $low $x2 [expr {$inner_low - 3 * $dbu}] STRIPE
            odb::dbSBox_create $swire $tm1 $x1 $obs_edge $x2 $outer_high STRIPE
            bridge_vias $swire $x $obs_edge [expr {$inner_low - 3 * $dbu}]
            bridge_vias $swire $x $outer_high $outer_low
          }
          bridge_vias $swire $x $pin_end $low
        } else {
          set pin_end  [expr {[$box yMax] - [$pin yMax]}]
          set obs_edge [expr {[$box yMax] - $band_end}]
          set high     [expr {$strap_south - $clear}]
          if {$name eq "VSS"} {
            odb::dbSBox_create $swire $tm2 $x1 [expr {$inner_high - $clear}] $x2 $high STRIPE
          } else {
            odb::dbSBox_create $swire $tm2 $x1 [expr {$inner_high + 3 * $dbu}] $x2 $high STRIPE
            odb::dbSBox_create $swire $tm1 $x1 $outer_low $x2 $obs_edge STRIPE
            bridge_vias $swire $x $obs_edge [expr {$inner_high + 3 * $dbu}]
            bridge_vias $swire $x $outer_low $outer_high
          }
          bridge_vias $swire $x $pin_end $high
        }
        incr bridges
      }
    }
  }
}
puts "Ring bridges: $bridges"

write_db $::env(STAGE_OUTPUT)
