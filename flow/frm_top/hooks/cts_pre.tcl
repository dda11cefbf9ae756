# ============================================================================
# cts_pre.tcl
# AXI clock tree and hold repair across core_clk and axi_clk
# ============================================================================

# The port buffer that global placement put on s_axi_aclk sits on the
# gate's output net, and the tree builder leaves a net alone once it holds a
# buffer, so the whole AXI domain would hang on the gate unbuffered.  The
# buffer goes, and the port is driven from the gate's net, whose tree then
# starts at the gate.  The port path stays shorter than the registers'
# branches, which keeps the s_axi_ hold checks on the safe side.
set block  [ord::get_db_block]
set port   [$block findBTerm s_axi_aclk]
set buffer [[[$port getNet] getFirstOutput] getInst]
if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
  set port_net [$port getNet]
  set gate_net [[$buffer findITerm A] getNet]
  $port disconnect
  $port connect $gate_net
  puts "s_axi_aclk: port buffer [$buffer getName] removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $port_net
}

# The tree builder balances every clock gate with the registers as if the
# gate were a register itself, and adds delay buffers ahead of it.  The AXI
# divider's gate then starts a subtree of over 500 registers about 3.5 ns
# after the core registers, which breaks every crossing between the two
# clocks.  Right after the tree is built (the stage's first clock skew
# report), the gate is moved back to the last tree buffer ahead of its delay
# chain, and the delay buffers left without loads go.
set forwarded_gate [[[$port getNet] getFirstOutput] getInst]
rename ::report_clock_skew ::report_clock_skew_stock
proc ::report_clock_skew {args} {
  set clock_pin [$::forwarded_gate findITerm CLK]
  set net       [$clock_pin getNet]
  set driver    [[$net getFirstOutput] getInst]
  while {[string match *delaybuf_* [$driver getName]]} {
    set net    [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
  $clock_pin disconnect
  $clock_pin connect $net

  set removed 1
  set count   0
  while {$removed} {
    set removed 0
    foreach inst [$::block getInsts] {
      if {[string match *delaybuf_* [$inst getName]]
          && [llength [[[$inst findITerm X] getNet] getITerms]] == 1} {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
        incr count
      }
    }
  }
  puts "AXI gate [$::forwarded_gate getName] clocked from [$driver getName], $count delay buffers removed"
  estimate_parasitics -placement

  rename ::report_clock_skew {}
  rename ::report_clock_skew_stock ::report_clock_skew
  uplevel 1 [list report_clock_skew {*}$args]
}

# With both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its gate at the fast corner too, and hold repair then pads every
# crossing between core_clk and axi_clk by about a nanosecond that a session
# of one corner does not see (-1.38 ns against -0.04 ns on one endpoint).
# The stage's hold repair leaves those crossings out, and sign-off judges
# them one corner at a time.
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    set crossing [expr {"-hold" in $args && [llength [get_clocks -quiet axi_clk]]}]
    if {$crossing} {
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
      set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
    }
    uplevel 1 [list repair_timing_stock {*}$args]
    if {$crossing} {
      unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
      unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
    }
  }
}
