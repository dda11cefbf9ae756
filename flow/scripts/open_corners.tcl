# ============================================================================
# open_corners.tcl
# Session with the slow and fast corners loaded
# ============================================================================

# Repair after the tree sees setup and hold at both corners.  The typical
# corner comes too, where its views are given, because the SRAMs' pin limits
# are tighter there (0.476 ns of slew against 0.595 at slow).
set corners {slow fast}
if {[info exists ::env(TYP_LIB_FILES)]} {
  lappend corners typ
}
define_corners {*}$corners
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {"typ" in $corners} {
  foreach lib $::env(TYP_LIB_FILES) {
    read_liberty -corner typ $lib
  }
}

# open.tcl then reads no Liberty of its own
set ::env(CORNER_LIB_FILES) {}
source $::env(FRM_ROOT)/flow/scripts/open.tcl
source $::env(FRM_ROOT)/flow/scripts/rc.tcl

# Worst setup, total negative setup and worst hold of the loaded mode
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-12s %-5s %-4s wns %8.3f ns  tns %10.3f ns  hold %8.3f ns" \
      $label $::env(SIGNOFF_MODE) $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}
