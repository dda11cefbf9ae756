# ============================================================================
# image.tcl
# Picture of a placed or final level
# ============================================================================

read_db $::env(STAGE_INPUT)

# Cells, macros, pins and the supply straps, without the signal guides
gui::set_display_controls "Nets/*"             visible false
gui::set_display_controls "Nets/Power"         visible true
gui::set_display_controls "Nets/Ground"        visible true
gui::set_display_controls "Misc/Scale bar"     visible true

# 900 pixels high, or IMAGE_WIDTH pixels wide for the README's picture
if {[info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $::env(IMAGE_FILE)
}
