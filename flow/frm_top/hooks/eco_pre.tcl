# ============================================================================
# eco_pre.tcl
# Hold repair of the routed top
# ============================================================================

# With both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its gate at the fast corner too, and hold repair then pads every
# crossing between core_clk and axi_clk by about a nanosecond that a session
# of one corner does not see (-1.38 ns against -0.04 ns on one endpoint).
# The stage's hold repair leaves those crossings out, and sign-off judges
# them one corner at a time.  The s_axi_ ports are left out as well: a
# delay cell for them is set beside the north pins, where no row lies within
# the legalizer's reach, and the repair stops (DPL-0036).
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    set crossing [expr {"-hold" in $args && [llength [get_clocks -quiet axi_clk]]}]
    set ports    [expr {"-hold" in $args && [llength [get_clocks -quiet s_axi_aclk]]}]
    if {$crossing} {
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
      set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
    }
    if {$ports} {
      set_false_path -hold -from [get_clocks s_axi_aclk]
      set_false_path -hold -to [get_clocks s_axi_aclk]
    }
    uplevel 1 [list repair_timing_stock {*}$args]
    if {$crossing} {
      unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
      unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
    }
    if {$ports} {
      unset_path_exceptions -hold -from [get_clocks s_axi_aclk]
      unset_path_exceptions -hold -to [get_clocks s_axi_aclk]
    }
  }
}
