# ============================================================================
# global_route.tcl
# Port diodes, global route, repair, antennas and decap
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open_corners.tcl
level_hook pre
set ::clock_tree_built 1
read_constraints func

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file dirname $::env(STAGE_OUTPUT)]

# ============================================================================
# Port diodes
# ============================================================================

# The top sees this block through an abstract without antenna figures, so
# every input gets a diode of its own here, next to its pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core  [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin  [lindex [$bterm getBPins] 0]
  set box  [lindex [$pin getBoxes] 0]
  set x    [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$diode getWidth]))}]
  set inst [odb::dbInst_create $block $diode port_diode_[$bterm getId]]
  [$inst findITerm A] connect [$bterm getNet]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
}
global_connect
level_step port_diodes
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)

# ============================================================================
# Global route
# ============================================================================

# Metal2 is kept sparse, because crowding it slows detailed routing most
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_corners route

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# A level that allows more than one attempt can move the cells that the
# repair's own legalization left off the rows (DPL-0036), and repair again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
for {set attempt 1} {[catch {repair_design} message]} {incr attempt} {
  if {$attempt >= $::env(GRT_DESIGN_REPAIR_ATTEMPTS) || ![string match *DPL-0036* $message]} {
    error $message
  }
  puts "Design repair stopped in legalization, attempt $attempt"
  level_step cells_off_rows [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
}
global_route -start_incremental
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_NS) -verbose
if {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_NS) -verbose
}
read_constraints shift
estimate_parasitics -global_routing
if {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_NS) -verbose
} else {
  puts "Hold repair left to the routed database"
}
read_constraints func

global_route -start_incremental
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS)
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose

# ============================================================================
# Decap
# ============================================================================

# Decap goes in before detailed routing, where the kit's decap cells stay
# clean.  The target is a share of the row space left free, each cell
# counted by its width, so the rest stays open for fill and later diodes.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
}
set row_h     3.78
set free_um   [expr {($row_area - $cell_area) / $row_h}]
set target_um [expr {$::env(DECAP_ROW_PCT) / 100.0 * $free_um}]
puts [format "Decap: %.0f um of free row, target %.0f um" $free_um $target_um]

set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD
insert_decap -target_cap $target_um -cells {sg13g2_decap_8 3.36 sg13g2_decap_4 1.92}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners grt

level_hook post

write_db $::env(STAGE_OUTPUT)
