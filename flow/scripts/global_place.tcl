# ============================================================================
# global_place.tcl
# Port buffers and global placement
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open.tcl
level_hook pre
read_constraints func

# One buffer at each switching port
buffer_ports
global_connect

# Placement is not timing-driven, since the scan chains are not stitched yet
# and the unstitched scan inputs would steer it.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD_SITES) -pad_right $::env(PLACE_PAD_SITES)

# Scan chains by location
source $::env(FRM_ROOT)/flow/scripts/scan_stitch.tcl

level_hook post

write_db $::env(STAGE_OUTPUT)
