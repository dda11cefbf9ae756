# ============================================================================
# common_wire_rc.tcl
# The top's wire estimates for placement and global route
# ============================================================================

# The kit's figures give Metal5 less than half the capacitance that the
# extraction finds in the spine (0.086 against 0.185 fF/um, r10), and
# Metal2 and Metal3 five and three times their resistance.  A weak gate on
# a millimetre of Metal5 then read over a nanosecond faster at global route
# than routed, and the top's worst paths lost 0.94 ns on average between
# the two.  Figures fitted to the routed top's extraction replace the kit's
# in every stage that repairs on an estimate: GRT_LAYER_RC for each layer
# at global route, PLACE_WIRE_RC for signal and clock nets at placement, in
# ohms and fF per um at the typical corner.
proc set_top_wire_rc {} {
  set corners {}
  if {[info exists ::rc_scale]} {
    foreach corner [sta::scenes] {
      if {[dict exists $::rc_scale $corner]} {
        lappend corners [list -corner $corner] [dict get $::rc_scale $corner]
      }
    }
  }

  # A session of the slow corner alone
  if {![llength $corners]} {
    set corners [list {} 1.12]
  }

  foreach {where scale} $corners {
    foreach {layer ohms femtofarads} $::env(GRT_LAYER_RC) {
      set_layer_rc -layer $layer {*}$where -resistance [expr {$ohms / 1e3}] \
        -capacitance [expr {$femtofarads * $scale / 1e3}]
    }
    foreach {kind ohms femtofarads} $::env(PLACE_WIRE_RC) {
      set_wire_rc -$kind {*}$where -resistance [expr {$ohms / 1e3}] \
        -capacitance [expr {$femtofarads * $scale / 1e3}]
    }
  }
  puts "Wire estimates of the top: $::env(GRT_LAYER_RC), $::env(PLACE_WIRE_RC)"
}
