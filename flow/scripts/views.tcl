# ============================================================================
# views.tcl
# One corner's timing view and the abstract of the final block
# ============================================================================

# Only the named corner is loaded, so the view keeps that corner's own
# clock-to-output.  The SDC leaves out the outside driver, which
# write_timing_model would otherwise count into every arc.
source $::env(FRM_ROOT)/flow/scripts/open.tcl
source $::env(FRM_ROOT)/flow/scripts/rc.tcl
set ::env(FRM_TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints func

# Extracted as sign-off extracts, with the view's own capacitance scale
set spef [file rootname $::env(VIEW_LIB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
read_corner_spef $spef $::env(VIEW_CORNER)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  source $::env(FRM_ROOT)/flow/scripts/abstract_antenna.tcl
}
