# ============================================================================
# floorplan.tcl
# Top outline, partitions, spine, counter macros and pins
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

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc snap {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-9)}]
}

# ============================================================================
# Outline
# ============================================================================

# Two rows of partitions with the spine between them, and one plain channel
# between the partitions of each row.
set partitions {}
set counters   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "frm_part"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend counters $inst
  }
}
set part_w  [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_h  [um [[[lindex $partitions 0] getMaster] getHeight]]
set channel [snap $::env(FLOORPLAN_CHANNEL_UM) $site_w]
set spine   [snap $::env(FLOORPLAN_SPINE_UM)   $row_h]

set margin_x [snap $::env(FLOORPLAN_MARGIN_UM) $site_w]
set margin_y [snap $::env(FLOORPLAN_MARGIN_UM) $row_h]
set core_w   [expr {2 * $part_w + $channel}]
set core_h   [expr {2 * $part_h + $spine}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

source $kit/make_tracks.tcl
set_routing_layers -signal $::env(FLOORPLAN_SIGNAL_LAYERS)

# ============================================================================
# Partitions
# ============================================================================

# Every partition's pins face the spine near the vertical centre line:
# u_part0 north-west R0, u_part1 north-east MY, u_part2 south-west MX and
# u_part3 south-east R180.
set west  $margin_x
set east  [expr {$margin_x + $part_w + $channel}]
set south $margin_y
set north [expr {$margin_y + $part_h + $spine}]

# The lower-left corner of a macro's outline goes to x, y (um), and the
# macro stays there
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

foreach {name x y orient} [list \
    u_part0 $west $north R0 \
    u_part1 $east $north MY \
    u_part2 $west $south MX \
    u_part3 $east $south R180] {
  place_at [$block findInst $name] $x $y $orient
}

# ============================================================================
# Counter macros
# ============================================================================

# Each counter macro lies in front of the pin-free part of a north partition,
# pins facing the spine: engine 0 (partitions 0 and 2) in the west, engine 1
# in the east.
set halo    $::env(FLOORPLAN_MACRO_HALO_UM)
set spine_y [expr {$margin_y + $part_h}]
foreach inst $counters {
  set width [um [[$inst getMaster] getWidth]]
  set y [expr {$north - [snap [expr {[um [[$inst getMaster] getHeight]] + $halo}] $row_h]}]
  if {[regexp {g_engine\\?\[0} [$inst getName]]} {
    set x $west
  } else {
    set x [expr {$margin_x + $core_w - [snap $width $site_w]}]
  }
  place_at $inst $x $y R0
}

# ============================================================================
# Halos, channels and hold-cell bands
# ============================================================================

cut_rows -halo_width_x $halo -halo_width_y $halo

proc blockage {x1 y1 x2 y2} {
  set d $::dbu
  return [odb::dbBlockage_create $::block [expr {round($x1 * $d)}] [expr {round($y1 * $d)}] \
    [expr {round($x2 * $d)}] [expr {round($y2 * $d)}]]
}

# The channels between the partitions of a row stay plain: no cells, only
# the north wiring (ingress, AXI4-Lite, clock, reset) and the south wiring
# (add bus and test).
set gap_x [expr {$margin_x + $part_w}]
blockage $gap_x $north [expr {$gap_x + $channel}] [expr {$north + $part_h}]
blockage $gap_x $south [expr {$gap_x + $channel}] [expr {$south + $part_h}]

# A band in front of each counter macro's pins, kept free at global placement
# for the hold delay cells
set band $::env(FLOORPLAN_HOLD_BAND_UM)
foreach inst $counters {
  set box [$inst getBBox]
  set top [expr {[um [$box yMin]] - $halo}]
  [blockage [um [$box xMin]] [expr {$top - $band}] [expr {[um [$box xMax]] + $halo}] $top] setSoft
}

# ============================================================================
# Pins
# ============================================================================

# North: ingress, clock and reset at the north channel, AXI4-Lite east of it.
# South: add bus and test at the south channel.  West: through bus in with
# its clock and reset; east: through bus out, both at the spine.
set die_w  [expr {$core_w + 2 * $margin_x}]
set centre [expr {$margin_x + $part_w + $channel / 2.0}]
set spine_low  [format %.2f [expr {$spine_y + $halo}]]
set spine_high [format %.2f [expr {$north - $halo}]]

proc span {from to} {
  return [format %.2f-%.2f $from $to]
}
proc pins {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -region top:[span [expr {$centre - 160}] [expr {$centre + 40}]] \
  -pin_names [pins {ing_* core_clk core_rst_n}]
set_io_pin_constraint -region top:[span [expr {$centre + 40}] [expr {$centre + 400}]] \
  -pin_names [pins {s_axi_*}]
set_io_pin_constraint -region bottom:[span [expr {$centre - 200}] [expr {$centre + 200}]] \
  -pin_names [pins {add_* scan_* test_mode}]
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [pins {thru_in_* thru_clk thru_rst_n}]
set_io_pin_constraint -region right:$spine_low-$spine_high \
  -pin_names [pins {thru_out_*}]

place_pins -hor_layers Metal3 -ver_layers Metal4

write_db $::env(STAGE_OUTPUT)
