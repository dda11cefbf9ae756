# ============================================================================
# floorplan.tcl
# Partition outline, macros, hold-cell bands and pins
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_w 0.48
set row_h  3.78

# Synthesis leftovers: one tie cell per load, then no ABC buffers
set kit_lib [get_name [get_property [get_lib_cell sg13g2_tielo] library]]
repair_tie_fanout $kit_lib/sg13g2_tielo/L_LO
repair_tie_fanout $kit_lib/sg13g2_tiehi/L_HI
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# ============================================================================
# Outline
# ============================================================================

# Cells are counted as they will be at global placement: every flop already
# replaced by its scan twin (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1).
set db          [ord::get_db]
set cell_area   0.0
set macro_area  0.0
set macros      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin ne "NULL"} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_h      [expr {$row_h  * round(sqrt($core_area / $aspect) / $row_h)}]
set core_w      [expr {$site_w * round($aspect * $core_h / $site_w)}]
set margin_x    [expr {$site_w * ceil($::env(FLOORPLAN_MARGIN_UM) / $site_w)}]
set margin_y    $::env(FLOORPLAN_MARGIN_UM)

# Once the top is placed against the partition's abstract, the core keeps
# its size whatever a later netlist gives, so the outline and pins stay put.
if {[info exists ::env(FLOORPLAN_CORE_UM)]} {
  lassign $::env(FLOORPLAN_CORE_UM) core_w core_h
}

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_w $core_h \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

source $kit/make_tracks.tcl
set_routing_layers -signal $::env(FLOORPLAN_SIGNAL_LAYERS)

# ============================================================================
# Macros
# ============================================================================

# The three macros stand in one column against the west edge, pins facing
# logic.  From north to south: slip macro 0 (pins down), the mapper band,
# slip macro 1 (mirrored, pins up), the hunt macro (pins down) and the hunter
# band along the south edge next to the ingress pins.
proc find_macro {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 2 "no macro matches $pattern"
}

set slip_even [find_macro $macros *u_slip_ram0*]
set slip_odd  [find_macro $macros *u_slip_ram1*]
set hunt      [find_macro $macros *u_hunt_ram*]

set core       [$block getCoreArea]
set core_x     [expr {[$core xMin] / double($dbu)}]
set core_y     [expr {[$core yMin] / double($dbu)}]
set macro_h    [expr {[[$hunt getMaster] getHeight] / double($dbu)}]
set halo       $::env(FLOORPLAN_MACRO_HALO_UM)
set mapper     $::env(FLOORPLAN_MAPPER_BAND_UM)

# Rows below each macro, counted from the south core edge
set rows_total [expr {int(round($core_h / $row_h))}]
set rows_macro [expr {int(ceil($macro_h / $row_h))}]
set rows_slip0 [expr {$rows_total - $rows_macro}]
set rows_slip1 [expr {$rows_slip0 - int(ceil($mapper / $row_h)) - $rows_macro}]
set rows_hunt  [expr {$rows_slip1 - int(ceil(2 * $halo / $row_h)) - $rows_macro}]
if {$rows_hunt * $row_h < $halo + $::env(FLOORPLAN_HOLD_BAND_UM)} {
  utl::error FLW 4 "core height [format %.1f $core_h] um leaves no hunter band"
}

place_macro -macro_name [$slip_even getName] -orientation R0 \
  -location [list $core_x [expr {$core_y + $rows_slip0 * $row_h}]]
place_macro -macro_name [$slip_odd getName]  -orientation MX \
  -location [list $core_x [expr {$core_y + $rows_slip1 * $row_h}]]
place_macro -macro_name [$hunt getName]      -orientation R0 \
  -location [list $core_x [expr {$core_y + $rows_hunt * $row_h}]]

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Halos and hold-cell bands
# ============================================================================

# No rows within the halo of a macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Nor in a gap narrower than FLOORPLAN_MACRO_GAP_UM between two stacked
# macros.  Nets from cells there can only leave sideways, and global routing
# overflows across the macros.
set gap [expr {round($::env(FLOORPLAN_MACRO_GAP_UM) * $dbu)}]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set below 0
  set above 0
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} {
      continue
    }
    if {[$macro yMax] <= [$box yMin] && [$box yMin] - [$macro yMax] < $gap} {
      set below 1
    }
    if {[$macro yMin] >= [$box yMax] && [$macro yMin] - [$box yMax] < $gap} {
      set above 1
    }
  }
  if {$below && $above} {
    puts "Removing row [$row getName] between macros"
    odb::dbRow_destroy $row
  }
}

# Each macro gets a band in front of its pin edge, outside its halo, that
# global placement leaves empty.  It is a soft blockage, so the hold delay
# cells for the macro inputs can be legalized into it later.
set band $::env(FLOORPLAN_HOLD_BAND_UM)
foreach inst $macros {
  set box [$inst getBBox]
  set x1  [$box xMin]
  set x2  [expr {[$box xMax] + round($halo * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + round($halo * $dbu)}]
    set y2 [expr {$y1 + round($band * $dbu)}]
  } else {
    set y2 [expr {[$box yMin] - round($halo * $dbu)}]
    set y1 [expr {$y2 - round($band * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

# Every pin is on the south edge, within the zone nearest the east end, which
# faces the spine and the top's centre line once the partition is mirrored.
# Groups follow the data flow from west to east: ingress next to the hunter
# band, then configuration, test and clock, BIST, status, events and egress.
set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set zone  $::env(FLOORPLAN_PIN_ZONE_UM)
set zone_start [expr {$die_w - $zone}]

# A pin is centred on a track of its layer, so the groups are spread between
# the first and the last track whose pin box keeps the layer's spacing from
# the ends of the zone.
set pin_layer [[ord::get_db_tech] findLayer $::env(FLOORPLAN_PIN_LAYER)]
set inset     [expr {([$pin_layer getWidth] / 2.0 + [$pin_layer getSpacing]) / $dbu}]
set pins_from {}
foreach track [[$block findTrackGrid $pin_layer] getGridX] {
  set track [expr {$track / double($dbu)}]
  if {$pins_from eq "" && $track >= $zone_start + $inset} {
    set pins_from $track
  }
  if {$track <= $die_w - $inset} {
    set pins_to $track
  }
}

set groups {
  ingress       {ing_valid ing_chan* ing_data*}
  configuration {cfg_valid cfg_chan* cfg_data*}
  test          {scan_in* scan_en test_mode core_clk core_rst_n scan_out*}
  bist          {bist_req bist_done bist_pass* init_busy}
  status        {sts_chan* sts_data*}
  events        {evt_valid evt_chan* evt_data*}
  egress        {egr_frame egr_valid egr_chan* egr_data* egr_sof egr_eof}
}

set total 0
dict for {name patterns} $groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  dict set members $name $names
  incr total [llength $names]
}
if {$total != [llength [$block getBTerms]]} {
  utl::error FLW 3 "pin groups hold $total of [llength [$block getBTerms]] pins"
}

set x $pins_from
dict for {name names} $members {
  set width [expr {($pins_to - $pins_from) * [llength $names] / double($total)}]
  set_io_pin_constraint -pin_names $names -group -order \
    -region bottom:[format %.2f $x]-[format %.2f [expr {$x + $width}]]
  set x [expr {$x + $width}]
}

place_pins -ver_layers $::env(FLOORPLAN_PIN_LAYER) -hor_layers Metal3 \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude bottom:0-[format %.2f $pins_from]

write_db $::env(STAGE_OUTPUT)
