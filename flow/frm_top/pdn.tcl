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

# The ring and the TopMetal2 straps are wider than 5 um, so under TM2.bR
# every TopMetal2 line beside them keeps at least 5 um away: the other rail
# at exactly the gap, the straps at half their pitch less their width.
set ring_w $::env(PDN_RING_WIDTH_UM)
set ring_s $::env(PDN_RING_GAP_UM)
set tm1_w  $::env(PDN_TM1_WIDTH_UM)
set tm1_p  $::env(PDN_TM1_PITCH_UM)
set tm1_o  $::env(PDN_TM1_OFFSET_UM)
set tm2_w  $::env(PDN_TM2_WIDTH_UM)
set tm2_p  $::env(PDN_TM2_PITCH_UM)

# Core grid: ring, Metal1 rails in the spine, TopMetal1 straps in the spine
# and channels (the partitions' TopMetal1 is their own), TopMetal2 over all
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths $ring_w \
  -spacings $ring_s -core_offsets $ring_s
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_w -pitch $tm1_p \
  -offset $tm1_o -spacing [expr {$tm1_p / 2.0 - $tm1_w}] -extend_to_core_ring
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
# TopMetal1 run from the band's obstruction edge passes under the VSS ring.
# Twelve VDD pins of each partition stop 0.41 um short of that edge, so
# their run starts 2 um past the pin's end and joins it through the bridge.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set tech     [[ord::get_db] getTech]
set tm1      [$tech findLayer TopMetal1]
set tm2      [$tech findLayer TopMetal2]
set core     [$block getCoreArea]

# TopVia2 arrays, found or made by their size
proc via_array {cols rows} {
  set name frm_via6_7_${cols}x${rows}
  set via  [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $::tm1
  $params setCutLayer    [$::tech findLayer TopVia2]
  $params setTopLayer    $::tm2
  $params setXCutSize    900
  $params setYCutSize    900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXTopEnclosure    500
  $params setYTopEnclosure    970
  $params setXBottomEnclosure 1050
  $params setYBottomEnclosure 970
  $params setNumCutRows  $rows
  $params setNumCutCols  $cols
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  return $via
}

# One array of the given columns, as many rows as fit between two heights
proc via_span {swire x from to cols} {
  set rows [expr {(abs($to - $from) - 880) / 1960}]
  if {$rows < 1} {
    puts "No room for a TopVia2 at x [expr {$x / 1000.0}] between [expr {$from / 1000.0}] and [expr {$to / 1000.0}] um"
    return
  }
  odb::dbSBox_create $swire [via_array $cols $rows] $x [expr {($from + $to) / 2}] STRIPE
}
set middle   [expr {([$core yMin] + [$core yMax]) / 2}]
set band_end [expr {round(926.73 * $dbu)}]
set clear    [expr {round(2.5 * $dbu)}]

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
# The spine lines below reach the partitions' pins by TopMetal2 jumpers
# over the partitions' spine edges, so no core strap crosses those edges
# either.  A jumper runs from 12 um outside the edge to 11 um past the
# pin's start.
set jumper_out  [expr {round(12.0 * $dbu)}]
set jumper_in   [expr {round(11.0 * $dbu)}]
set pin_start   [expr {round(7.34 * $dbu)}]
set edge_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frm_part"} {
    set box  [$inst getBBox]
    set edge [expr {[$box yMin] > $middle ? [$box yMin] : [$box yMax]}]
    set sign [expr {[$box yMin] > $middle ? 1 : -1}]
    set ends [list [expr {$edge - $sign * ($jumper_out + $clear)}] \
                   [expr {$edge + $sign * ($pin_start + $jumper_in + $clear)}]]
    lappend edge_bands [list [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
  }
}

proc in_edge_band {box} {
  foreach band $::edge_bands {
    if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

set removed 0
set removed_rows {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getWireShapeType] eq "STRIPE"
          && ([$box yMax] > $band_north || [$box yMin] < $band_south || [in_edge_band $box])} {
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
      lappend removed_rows [list $name [$strap yMin] [$strap yMax]]
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
}
puts "TopMetal2 straps removed from the bridge and edge bands: $removed"

# The grid's pins repeat its TopMetal2 straps, and a removed strap's pin
# would cross the other rail's bridges.  Each supply pin is drawn again
# without them.
set pin_boxes_removed 0
foreach name {VDD VSS} {
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      set status [$pin getPlacementStatus]
      set keep {}
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $tm2 && [list $name [$box yMin] [$box yMax]] in $removed_rows} {
          incr pin_boxes_removed
        } else {
          lappend keep [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $keep {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "Supply pin shapes removed with their straps: $pin_boxes_removed"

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
        if {[$box yMax] > $strap_north} {
          set strap_north     [$box yMax]
          set strap_north_net $name
        }
        if {[$box yMin] < $strap_south} {
          set strap_south     [$box yMin]
          set strap_south_net $name
        }
      }
    }
  }
}

# Outside the partitions a bridge is 10 um wide and joins its ring and its
# TopMetal1 run by arrays of four columns.  On the 3 um pin only one column
# fits.  A VSS bridge also runs on into the last core strap where that strap
# is VSS.
set bridge_w    [expr {round(10.0 * $dbu)}]
set bridge_cols 4
set bridges  0
set vdd_runs {}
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
        set run  [expr {$long ? 0 : [$pin yMax] + 2 * $dbu - $band_end}]
        if {$orient in {MY R180}} {
          set x1 [expr {[$box xMin] + $width - [$pin xMax]}]
          set x2 [expr {[$box xMin] + $width - [$pin xMin]}]
        } else {
          set x1 [expr {[$box xMin] + [$pin xMin]}]
          set x2 [expr {[$box xMin] + [$pin xMax]}]
        }
        set x  [expr {($x1 + $x2) / 2}]
        set w1 [expr {$x - $bridge_w / 2}]
        set w2 [expr {$x + $bridge_w / 2}]
        lassign $ring(VSS,[expr {$north ? "north" : "south"}]) inner_low inner_high
        lassign $ring(VDD,[expr {$north ? "north" : "south"}]) outer_low outer_high
        if {$north} {
          set pin_end  [expr {[$box yMin] + [$pin yMax]}]
          set obs_edge [expr {[$box yMin] + $band_end + $run}]
          set low      [expr {$strap_north + $clear}]
          if {$name eq "VSS"} {
            set reach [expr {$strap_north_net eq $name ? $strap_north - 2 * $dbu : $low}]
            odb::dbSBox_create $swire $tm2 $w1 $reach $w2 [expr {$inner_low + $clear}] STRIPE
          } else {
            odb::dbSBox_create $swire $tm2 $w1 $low $w2 [expr {$inner_low - 3 * $dbu}] STRIPE
            odb::dbSBox_create $swire $tm1 $w1 $obs_edge $w2 $outer_high STRIPE
            lappend vdd_runs $x
            via_span $swire $x $obs_edge [expr {$inner_low - 3 * $dbu}] $bridge_cols
            via_span $swire $x $outer_high $outer_low $bridge_cols
          }
          via_span $swire $x $pin_end $low 1
        } else {
          set pin_end  [expr {[$box yMax] - [$pin yMax]}]
          set obs_edge [expr {[$box yMax] - $band_end - $run}]
          set high     [expr {$strap_south - $clear}]
          if {$name eq "VSS"} {
            set reach [expr {$strap_south_net eq $name ? $strap_south + 2 * $dbu : $high}]
            odb::dbSBox_create $swire $tm2 $w1 [expr {$inner_high - $clear}] $w2 $reach STRIPE
          } else {
            odb::dbSBox_create $swire $tm2 $w1 [expr {$inner_high + 3 * $dbu}] $w2 $high STRIPE
            odb::dbSBox_create $swire $tm1 $w1 $outer_low $w2 $obs_edge STRIPE
            lappend vdd_runs $x
            via_span $swire $x $obs_edge [expr {$inner_high + 3 * $dbu}] $bridge_cols
            via_span $swire $x $outer_low $outer_high $bridge_cols
          }
          via_span $swire $x $pin_end $high 1
        }
        incr bridges
      }
    }
  }
}
puts "Ring bridges: $bridges"

# VDD's ring sides along the taps are doubled on TopMetal1, which the VSS
# ring leaves free there, and the VDD runs join them.  They stop 2 um short
# of the VSS ring's TopMetal1 sides.  Their arrays stand 40 um apart and
# keep 20 um from the runs' own arrays.
set vss_west [$core xMax]
set vss_east [$core xMin]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box getWireShapeType] eq "RING"
        && [$box getDY] > [$box getDX]} {
      set vss_west [expr {min($vss_west, [$box xMax])}]
      set vss_east [expr {max($vss_east, [$box xMin])}]
    }
  }
}
set swire      [odb::dbSWire_create [$block findNet VDD] ROUTED]
set strip_from [expr {$vss_west + 2 * $dbu}]
set strip_to   [expr {$vss_east - 2 * $dbu}]
set strip_vias 0
foreach side {north south} {
  lassign $ring(VDD,$side) low high

  # The grid's own arrays where core straps meet the ring (the channel's
  # VDD strap, whose cuts the first strip arrays crowded: TV2.b, r10)
  set taken $vdd_runs
  foreach other [[$block findNet VDD] getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia] && [$box yMax] > $low && [$box yMin] < $high} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  odb::dbSBox_create $swire $tm1 $strip_from $low $strip_to $high STRIPE
  for {set x [expr {$strip_from + 20 * $dbu}]} {$x <= $strip_to - 20 * $dbu} {incr x [expr {40 * $dbu}]} {
    set near 0
    foreach run $taken {
      if {abs($run - $x) < 20 * $dbu} {
        set near 1
      }
    }
    if {!$near} {
      via_span $swire $x $low $high 8
      incr strip_vias
    }
  }
}
puts "VDD ring strips on TopMetal1, arrays: $strip_vias"

# ============================================================================
# Spine lines
# ============================================================================

# The partitions' TopMetal1 pins are the grid's only vertical path over the
# partitions.  Each pin of a north partition lies in line with the same pin
# of the south partition below it, so a TopMetal1 line joins the two across
# the spine, taps every core strap of its net on the way and reaches each
# pin by a TopMetal2 jumper over the partition's edge.  A line is cut where
# it would pass within 2 um of another TopMetal1 shape, such as a counter
# macro's straps.  The core straps' offset keeps them clear of the lines.
set tm1_boxes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend tm1_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc strap_rows {net low high} {
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::tm2 && [$box getWireShapeType] eq "STRIPE"
          && [$box yMin] >= $low && [$box yMax] <= $high} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $rows
}

set north_parts {}
set south_parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frm_part"} {
    if {[[$inst getBBox] yMin] > $middle} {
      lappend north_parts $inst
    } else {
      lappend south_parts $inst
    }
  }
}

set line_w     [expr {round($::env(PDN_SPINE_LINE_WIDTH_UM) * $dbu)}]
set line_cols  3
set space      [expr {round(2.0 * $dbu)}]
set min_length [expr {round(20.0 * $dbu)}]
set lines      0
set jumpers    0
foreach north $north_parts {
  set north_box [$north getBBox]
  foreach south $south_parts {
    if {[[$south getBBox] xMin] == [$north_box xMin]} {
      set south_box [$south getBBox]
    }
  }
  set top    [expr {[$north_box yMin] - $space}]
  set bottom [expr {[$south_box yMax] + $space}]
  set master [$north getMaster]
  set width  [$master getWidth]
  foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set rows  [strap_rows $net $bottom $top]
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin getTechLayer] ne $tm1} {
          continue
        }
        if {[$north getOrient] in {MY R180}} {
          set pin_x1 [expr {[$north_box xMin] + $width - [$pin xMax]}]
          set pin_x2 [expr {[$north_box xMin] + $width - [$pin xMin]}]
        } else {
          set pin_x1 [expr {[$north_box xMin] + [$pin xMin]}]
          set pin_x2 [expr {[$north_box xMin] + [$pin xMax]}]
        }
        set x  [expr {($pin_x1 + $pin_x2) / 2}]
        set x1 [expr {$x - $line_w / 2}]
        set x2 [expr {$x + $line_w / 2}]

        # Free stretches of the line
        set blocked {}
        foreach other $tm1_boxes {
          lassign $other ox1 oy1 ox2 oy2
          if {$ox2 + $space > $x1 && $ox1 - $space < $x2 && $oy2 + $space > $bottom && $oy1 - $space < $top} {
            lappend blocked [list [expr {$oy1 - $space}] [expr {$oy2 + $space}]]
          }
        }
        set pieces {}
        set from $bottom
        foreach range [lsort -integer -index 0 $blocked] {
          lassign $range low high
          if {$low > $from} {
            lappend pieces [list $from $low]
          }
          set from [expr {max($from, $high)}]
        }
        if {$top > $from} {
          lappend pieces [list $from $top]
        }

        foreach piece $pieces {
          lassign $piece low high
          if {$high - $low < $min_length} {
            continue
          }
          odb::dbSBox_create $swire $tm1 $x1 $low $x2 $high STRIPE
          incr lines
          foreach row $rows {
            lassign $row row_low row_high
            if {$row_low >= $low && $row_high <= $high} {
              via_span $swire $x $row_low $row_high $line_cols
            }
          }

          # Jumpers to the pins at the ends that reach the edges
          if {$high == $top} {
            set pin_low [expr {[$north_box yMin] + [$pin yMin]}]
            odb::dbSBox_create $swire $tm2 $x1 [expr {$top - $jumper_out}] $x2 \
              [expr {$pin_low + $jumper_in}] STRIPE
            via_span $swire $x $top [expr {$top - $jumper_out}] $line_cols
            via_span $swire $x $pin_low [expr {$pin_low + $jumper_in}] 1
            incr jumpers
          }
          if {$low == $bottom} {
            set pin_high [expr {[$south_box yMax] - [$pin yMin]}]
            odb::dbSBox_create $swire $tm2 $x1 [expr {$pin_high - $jumper_in}] $x2 \
              [expr {$bottom + $jumper_out}] STRIPE
            via_span $swire $x $bottom [expr {$bottom + $jumper_out}] $line_cols
            via_span $swire $x $pin_high [expr {$pin_high - $jumper_in}] 1
            incr jumpers
          }
        }
      }
    }
  }
}
puts "Spine lines: $lines, jumpers: $jumpers"

write_db $::env(STAGE_OUTPUT)
