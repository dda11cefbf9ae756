# ============================================================================
# cts.tcl
# Spare cells, clock tree and timing repair at both corners
# ============================================================================

# Clocks that the tree builder must not meet, such as a forwarded clock on
# a clock gate's net, wait for the tree
set ::clock_tree_pending 1

source $::env(FRM_ROOT)/flow/scripts/open_corners.tcl
level_hook pre

# Rows left in a narrow gap between two stacked macros are removed, and
# their cells move out.  Nets from such a row can only leave sideways, and
# global routing overflows across the macros.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set gap    [expr {round($::env(CTS_MACRO_GAP_UM) * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set below 0
  set above 0
  foreach macro $macros {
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
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)

# Spare groups.  They come before the constraints, so that the timer counts
# the spare flops among the clock's sinks.
source $::env(FRM_ROOT)/flow/scripts/spare_cells.tcl
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
read_constraints func

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most eight sinks and the trunk is buffered at a fixed distance.
level_step before_tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers     $::env(CTS_BUF_DISTANCE_UM) \
  -repair_clock_nets

# Port delays follow the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_corners tree
level_step after_tree
report_clock_skew
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)

# ============================================================================
# Timing repair
# ============================================================================

# Setup first, then hold at both corners.  The SRAM inputs take most of the
# hold cells, which legalize into the bands in front of the macros.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_NS) -verbose
level_step repair_begin -hold
repair_timing -hold  -hold_margin  $::env(CTS_HOLD_MARGIN_NS)  -verbose
level_step repair_end -hold
report_corners repair

# Scan shift holds only on the chain links, which func leaves untimed
read_constraints shift
estimate_parasitics -placement
level_step repair_begin -hold
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_NS) -verbose
level_step repair_end -hold
report_corners repair

read_constraints func
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts

level_hook post

write_db $::env(STAGE_OUTPUT)
