# ============================================================================
# report_timing.tcl
# Slack of one mode at both corners
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open_corners.tcl

set stage $::env(STAGE_NAME)
set mode  $::env(TIMING_MODE)

# Ideal clocks before the tree, then the stage's own parasitics.  Routed
# stages are extracted here only, never in a session that writes a database.
# The extraction is sign-off's: the kit's rules, the LEF's cut resistance and
# each corner's capacitance scale (rc.tcl).
set ::clock_tree_built [expr {$stage ni {dpl}}]
read_constraints $mode
if {$stage in {dpl cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  set spef [file rootname $::env(STAGE_INPUT)]_$mode.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
}

report_corners $stage

# Worst paths and limits, for the record
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_checks -path_delay min -scenes slow -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
