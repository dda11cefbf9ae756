# ============================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open.tcl
level_hook pre
read_constraints func

# Slew, capacitance and fanout limits, then setup with ideal clocks.  Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_NS)
global_connect

# Legal rows.  At the top the port buffers of the north and south pins move
# from the plain channels to the spine, farther than the default search.
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
optimize_mirroring
check_placement -verbose

level_hook post

write_db $::env(STAGE_OUTPUT)
