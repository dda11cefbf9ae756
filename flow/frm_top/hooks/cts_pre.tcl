# ============================================================================
# cts_pre.tcl
# AXI clock tree, forwarded clock and hold repair across clocks
# ============================================================================

# Steps of the top in the clock-tree stage (flow/scripts/cts.tcl):
#   before_tree   spare flops onto their nearest flop's clock net
#   after_tree    s_axi_aclk forwarded, AXI gate balanced, before the
#                 stage's clock skew report
#   repair_begin  core_clk/axi_clk crossings out of the two-corner hold
#   repair_end    repair, and back in after it
# The partition has a single clock and no forwarded clock port, and its
# spares sit on its own core clock, so it defines none of them.

source $::env(FRM_ROOT)/flow/frm_top/hooks/common_wire_rc.tcl
set_top_wire_rc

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
# gate were a register itself, so the AXI subtree below the divider's gate
# comes on top of the registers' latency, and the delay buffers that it puts
# ahead of the gate depend on the port wire too.  Moving the gate back by a
# fixed number of buffers left the AXI registers 0.6 ns late in one run
# (r07) and 1.0 ns early in the next.  Right after the tree is built, the
# gate is therefore moved to the core tree net whose arrival at slow is the
# core registers' mean latency less the AXI subtree's own delay, and delay
# buffers left without loads go.
set forwarded_gate [[[$port getNet] getFirstOutput] getInst]

proc clock_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property [get_pins $name] arrival_max_rise
}

proc mean_register_latency {clock} {
  set sum   0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc balance_axi_gate {} {
  set clock_pin [$::forwarded_gate findITerm CLK]
  set core      [mean_register_latency core_clk]
  set axi       [mean_register_latency axi_clk]
  set subtree   [expr {$axi - [clock_arrival $clock_pin]}]
  set target    [expr {$core - $subtree}]
  lassign [$::forwarded_gate getLocation] gate_x gate_y

  # Core tree nets near the gate with room for one more load
  set best ""
  set best_error 1e9
  set reach [expr {400 * [$::block getDbUnitsPerMicron]}]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf)_.*_core_clk(_regs)?$} $name]} {
      continue
    }
    set output [$inst findITerm X]
    set net    [$output getNet]
    lassign [$inst getLocation] x y
    if {$net eq "NULL" || [llength [$net getITerms]] > 8
        || abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      continue
    }
    set error [expr {abs([clock_arrival $output] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  puts [format "AXI gate: core registers %.3f ns, AXI registers %.3f ns, subtree %.3f ns, tap %s (%.3f ns off)" \
    $core $axi $subtree [$best getName] $best_error]
  $clock_pin disconnect
  $clock_pin connect $best
}

proc remove_idle_delay_buffers {} {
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
  puts "Delay buffers without loads removed: $count"
}

proc step_after_tree {} {
  forward_axi_clock
  read_constraints func
  estimate_parasitics -placement

  # Twice, since the new tap's wire moves the gate's own arrival
  foreach pass {1 2} {
    balance_axi_gate
    remove_idle_delay_buffers
    estimate_parasitics -placement
  }
  puts [format "AXI registers %.3f ns, core registers %.3f ns after balancing" \
    [mean_register_latency axi_clk] [mean_register_latency core_clk]]
}

# The port left from the gate's own net, whose wire to the north edge then
# slowed the gate by about 0.7 ns.  The AXI registers were clocked 0.6 ns
# after the core registers (3.83 ns against 3.21 ns mean at slow, r07), and
# every crossing from core_clk missed hold by up to 0.48 ns.  The port also
# reached the pins about 1.4 ns before the AXI registers, so every s_axi_
# input needed that much hold delay, which could not all be placed near the
# north pins.  Once the tree stands, the port is driven by a buffer beside
# the AXI tree's last branch towards the north, at the registers' depth, and
# the gate drives its tree alone.  The search starts at the gate's output,
# since the tree's net repair can put a repeater on the port's wire (r10).
proc forward_axi_clock {} {
  set block    $::block
  set port     [$block findBTerm s_axi_aclk]
  set gate_net [[$::forwarded_gate findITerm GCLK] getNet]
  set frontier [list $gate_net]
  set branch   ""
  set best     1e12
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set loads   [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
      set buffers [lmap iterm $loads {expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
      if {[llength $buffers] && [llength $buffers] == [llength $loads] && [llength $loads] < 8
          && [string match *leaf* [[lindex $buffers 0] getName]]} {
        set driver   [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]
        if {$distance < $best} {
          set best   $distance
          set branch $net
        }
      }
      foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  if {$branch eq ""} {
    utl::error FLW 40 "no branch of the AXI tree found for s_axi_aclk"
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] s_axi_aclk_driver]
  set out    [odb::dbNet_create $block s_axi_aclk_forward]
  set old    [$port getNet]
  $port disconnect
  $port connect $out

  # Repeaters that the tree's net repair put on the port's wire go with it
  set repeaters 0
  while {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set repeater [[$old getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$repeater getMaster] getName]]} {
      break
    }
    set input [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $old
    set old $input
    incr repeaters
  }
  puts "s_axi_aclk: repeaters removed from the gate's port wire: $repeaters"
  [$driver findITerm A] connect $branch
  [$driver findITerm X] connect $out
  $driver setLocation {*}[[[$branch getFirstOutput] getInst] getLocation]
  $driver setPlacementStatus PLACED
  puts "s_axi_aclk driven from [$branch getName]"
}

# With both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its gate at the fast corner too, and hold repair then pads every
# crossing between core_clk and axi_clk by about a nanosecond that a session
# of one corner does not see (-1.38 ns against -0.04 ns on one endpoint).
# The stage's hold repair leaves those crossings out, and sign-off judges
# them one corner at a time.
proc step_repair_begin {check} {
  if {$check eq "-hold" && [llength [get_clocks -quiet axi_clk]]} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
    set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  }
}

proc step_repair_end {check} {
  if {$check eq "-hold" && [llength [get_clocks -quiet axi_clk]]} {
    unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
    unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  }
}

# The shared spare script hangs every spare flop on one clock net, here the
# through-bus clock, whose registers lie only at the spine's ends.  The tree
# builder then fed distant spares from trunk nets, and four of them broke
# the clock slew limit (257.55 ps at typ, r09).  Before the tree is built,
# each spare flop takes the clock net of the nearest flop whose clock is not
# gated.  Spares on the AXI gate's net left no branch of that tree with a
# free fanout place for the forwarded clock's driver (FLW-0040), and a
# spare on a FIFO entry's gate would only load it.
proc step_before_tree {} {
  set flops  {}
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend flops [list {*}[$inst getLocation] [$clock getNet]]
    }
  }
  foreach spare $spares {
    lassign [$spare getLocation] x y
    set nearest ""
    set distance inf
    foreach flop $flops {
      lassign $flop flop_x flop_y net
      set d [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest  $net
      }
    }
    set pin [$spare findITerm CLK]
    $pin disconnect
    $pin connect $nearest
  }
  puts "Spare flops on their nearest flop's clock net: [llength $spares]"
}
