# ============================================================================
# check_floorplan_top.tcl
# Placed top against its floorplan and scan targets
# ============================================================================

# Targets of the specification
set channel_max_um   60.0
set top_signal_layer Metal5
set partitions       {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
set scan_chains      62
set part_chains      12
set scan_clocks      {48 core_clk 49 core_clk 50 core_clk 51 core_clk 52 core_clk
                      53 core_clk 54 core_clk 55 core_clk 56 core_clk 57 core_clk
                      58 core_clk 59 core_clk 60 core_clk 61 thru_clk}
set scan_max_length  500
set scan_length_margin 0.1
set sync_first_stage meta
set sides {
  top    {ing_* s_axi_* core_clk core_rst_n}
  bottom {add_* scan_* test_mode}
  left   {thru_in_* thru_clk thru_rst_n}
  right  {thru_out_*}
}

set fails {}
proc fail {message} {
  lappend ::fails $message
  puts "FAIL $message"
}

# The flow's settings file, exports only
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
if {![dict exists $settings FLOORPLAN_CHANNEL_UM] ||
    [dict get $settings FLOORPLAN_CHANNEL_UM] > $channel_max_um} {
  fail "FLOORPLAN_CHANNEL_UM is missing or over $channel_max_um"
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Partitions: orientation and quadrant
foreach {name orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name"
    continue
  }
  dict set box $name [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], not $orient"
  }
}
if {[dict size $box] == 4} {
  set nw [dict get $box u_part0]
  set ne [dict get $box u_part1]
  set sw [dict get $box u_part2]
  set se [dict get $box u_part3]
  if {!([$nw yMin] > [$sw yMax] && [$ne yMin] > [$se yMax] &&
        [$ne xMin] > [$nw xMax] && [$se xMin] > [$sw xMax])} {
    fail "the partitions are not u_part0 north-west to u_part3 south-east"
  }

  # Plain channels between the partitions of each row
  foreach {row west east} [list north $nw $ne south $sw $se] {
    set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    puts [format "%s channel %.2f um" $row $gap]
    if {$gap <= 0 || $gap > $channel_max_um} {
      fail [format "%s channel is %.2f um, not within 0 to %.0f" $row $gap $channel_max_um]
    }
    set inside 0
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {![[$inst getMaster] isBlock] &&
          [$cell xMin] < [$east xMin] && [$cell xMax] > [$west xMax] &&
          [$cell yMin] < [$west yMax] && [$cell yMax] > [$west yMin]} {
        incr inside
      }
    }
    if {$inside} {
      fail "$inside cells lie in the $row channel"
    }
  }
}

# Pins by side
proc side_of {shape} {
  set die $::die
  if {[$shape yMax] == [$die yMax]} { return top }
  if {[$shape yMin] == [$die yMin]} { return bottom }
  if {[$shape xMin] == [$die xMin]} { return left }
  if {[$shape xMax] == [$die xMax]} { return right }
  return inside
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[side_of $shape] ne $want} {
        fail "pin $name is on the [side_of $shape] side, not $want"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name is above $top_signal_layer"
      }
    }
  }
}

# Scan: every flop is a scan flop
set plain 0
set scan  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain"
if {$plain} {
  fail "$plain flops are not scan flops"
}

# ============================================================================
# Scan chains
# ============================================================================

# The input port behind a net, through buffers and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_*     -
      sg13g2_dlygate*  { set net [[$inst findITerm A] getNet] }
      sg13g2_*lgcp_*   { set net [[$inst findITerm CLK] getNet] }
      default          { return "" }
    }
  }
  return ""
}

# The scan inputs of flops and partitions and the scan_out ports that a net
# reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets  [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        if {$pin eq "A"} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD" ||
                $master eq "frm_part" && [string match scan_in* $pin]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The specification asks for about 500 flops at most, which is taken as
# 500 and a tenth more
set scan_limit [expr {int($scan_max_length * (1.0 + $scan_length_margin))}]

# Each chain is traced from its scan_in port to the port that it reaches.
# Chains 0 to 47 pass through one partition, whose own check counts them.
set through_chains [expr {[llength $partitions] / 2 * $part_chains}]
set on_chain       [dict create]
set lengths        {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net     [$bterm getNet]
  set length  0
  set clocks  {}
  set last    ""
  set end     ""
  set crossed {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "scan chain $chain: net [$net getName] reaches [llength $loads] scan inputs or ports"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain $load]} {
      fail "scan chain $chain: [$inst getName] is reached twice"
      break
    }
    dict set on_chain $load $chain
    if {[[$inst getMaster] isBlock]} {
      set pin [[$load getMTerm] getName]
      lappend crossed [$inst getName]/$pin
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    incr length
    lappend clocks [source_port [[$inst findITerm CLK] getNet]]
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      fail "scan chain $chain: the scan enable of [$inst getName] is not scan_en"
    }
    set last [$inst getName]
    set net  [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan chain $chain ends at '$end', not scan_out\[$chain\]"
  }

  # Partition chains hold no flop of the top
  if {$chain < $through_chains} {
    set through [format "u_part%d/scan_in\[%d\]" [expr {$chain / $part_chains}] [expr {$chain % $part_chains}]]
    puts [format "scan chain %2d  through %s" $chain [join $crossed ,]]
    if {$crossed ne [list $through] || $length} {
      fail "scan chain $chain runs through '[join $crossed ,]' and $length flops, not $through alone"
    }
    continue
  }

  lappend lengths $length
  puts [format "scan chain %2d  %-10s %4d flops" $chain [join $clocks ,] $length]
  if {[llength $crossed]} {
    fail "scan chain $chain runs through [join $crossed ,]"
  }
  if {$length > $scan_limit} {
    fail "scan chain $chain holds $length flops, over $scan_limit"
  }
  if {$clocks ne [list [dict get $scan_clocks $chain]]} {
    fail "scan chain $chain is clocked by '[join $clocks ,]', not [dict get $scan_clocks $chain] alone"
  }
  if {[regexp "(^|\[./\])${sync_first_stage}(\\\$|\$)" $last]} {
    fail "scan chain $chain ends on the synchronizer stage $last"
  }
}
puts [format "scan chains of the top %d, %d to %d flops" [llength $lengths] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
set flops_on  0
dict for {load chain} $on_chain {
  if {![[[$load getInst] getMaster] isBlock]} {
    incr flops_on
  }
}
if {$flops_on != $scan} {
  fail "[expr {$scan - $flops_on}] scan flops of the top are on no chain"
}

# Routing layers: signals from Metal1 to Metal5
if {[$block getMaxRoutingLayer] > $top_level || [$block getMinRoutingLayer] < 1} {
  fail "signal routing runs on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}

if {[llength $fails]} {
  puts "check_floorplan_top: [llength $fails] failed"
  exit 1
}
puts "check_floorplan_top: all targets met"
