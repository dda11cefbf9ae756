# ============================================================================
# eco_pre.tcl
# Repair of the routed top with axi_clk left out
# ============================================================================

# Steps of the top in the repair stage (flow/scripts/eco.tcl):
#   repair_begin     every path of axi_clk and s_axi_aclk out of the
#   repair_end       round's setup and hold repair, and back in after it
#   before_legalize  decap cleared beside the cells to place (eco_decap.tcl)
# The round's settings also keep buffer removal and pin swaps out of setup
# repair (ECO_SETUP_REPAIR_ARGS) and leave antenna nets to the last round
# (ECO_ANTENNA_ROUNDS).  The partition has one clock, and its repair cells
# have found room beside the decap, so it defines none of the steps.

# With both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its gate at the fast corner too, and the fast corner's up to the gate
# at the slow one.  At global route (r09) the two-corner session read setup
# -1.47 ns on the s_axi_ inputs where a session of the slow corner alone
# read +0.38 ns worst over the whole top, and hold at fast was off by about
# a nanosecond on the crossings between core_clk and axi_clk.  This round's
# repair therefore leaves every path of axi_clk and s_axi_aclk out, and the
# last round (hold_eco.tcl) repairs their hold at the fast corner alone.
# The s_axi_ ports stay out of hold repair in both rounds: a delay cell for
# them is set beside the north pins, where no row lies within the
# legalizer's reach, and the repair stops (DPL-0036).
proc step_repair_begin {check} {
  foreach clock [get_clocks -quiet {axi_clk s_axi_aclk}] {
    set_false_path $check -from $clock
    set_false_path $check -to   $clock
  }
}

proc step_repair_end {check} {
  foreach clock [get_clocks -quiet {axi_clk s_axi_aclk}] {
    unset_path_exceptions $check -from $clock
    unset_path_exceptions $check -to   $clock
  }
}

# Room for the round's new and resized cells
source $::env(FRM_ROOT)/flow/frm_top/hooks/eco_decap.tcl
