# ============================================================================
# eco.tcl
# Timing repair on the routed block, rerouting touched nets
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open_corners.tcl
level_hook pre
set ::clock_tree_built 1
set block   [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]

# Parasitics of the routed input, as extracted by its timing report, with
# each corner's capacitance scale.  Nets that the repair makes or changes
# are then estimated from placement.  Without that setting a new net has no
# wire at all, and a buf_1 on a 1.3 mm net read 1.5 ns faster than routed.
read_constraints func
read_corner_spef [file rootname $::env(STAGE_INPUT)]_func.spef
est::set_parasitics_src placement
report_corners routed

# Every cell as it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# scan_en and test_mode are constants in every mode, so no earlier repair
# saw their nets, which fan out to every scan flop.  They are buffered here
# with the case analysis lifted for the moment.  The margins cover nets
# that run round the macro column, whose routed load the placement
# estimate never saw, and the typical corner's tighter SRAM pin limits.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A gate without a larger size, driving a wire that is routed round the
# macros, still breaks the slew limit after repair_design, whose buffering
# sees only the straight line.  Such a net gets a strong buffer next to its
# driver.  Where the pins over the limit are a macro's inputs, the buffer
# stands in front of the macro's pin edge instead, outside its halo, and
# takes only those pins: the long wire then ends at one buffer input, which
# has no tight limit, and the macro pins hang on a short wire.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set listing [sta::redirect_string_end]
set weak       [dict create]
set weak_loads [dict create]
foreach line [split $listing \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    # A bus pin is named with its index, u/ADDR[3], which get_pins reads
    # as that bit; an escaped name would match nothing
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "input" && [[$inst getMaster] isBlock]} {
        dict lappend weak_loads [get_full_name $net] $pin
      }
    } else {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        utl::error FLW 51 "slew or capacitance violator $name is neither a pin nor a port"
      }
      set net [get_nets -of_objects $port]
    }
    dict set weak [get_full_name $net] $net
  } elseif {[regexp {VIOLATED} $line]} {
    utl::error FLW 52 "unparsed violator line: $line"
  }
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew]
      && max($slew, [get_property $pin slew_max_fall]) > $::env(ECO_WEAK_SLEW_NS)} {
    set net [get_nets -of_objects $pin]
    dict set weak [get_full_name $net] $net
  }
}

# Location just outside the macro edge nearest to the pin
proc macro_front {pin step} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
  set best {}
  foreach {distance point} $edges {
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  return [lmap value [lindex $best 1] {ord::dbu_to_microns $value}]
}

set round   [file tail [file dirname $::env(STAGE_OUTPUT)]]
set step    [ord::microns_to_dbu $::env(ECO_WEAK_MACRO_STEP_UM)]
set count   0
set buffers {}
dict for {name sta_net} $weak {
  set net    [sta::sta_to_db_net $sta_net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    puts "ECO: weak net $name left: no driver, special, not a signal or dont_touch"
    continue
  }
  if {[dict exists $weak_loads $name]} {
    set loads    [dict get $weak_loads $name]
    set location [macro_front [lindex $loads 0] $step]
    puts "ECO: $name buffered at $location in front of [llength $loads] macro pins"
    insert_buffer -buffer_cell $::env(ECO_WEAK_BUFFER) -load_pins $loads -location $location \
      -buffer_name ${round}_weak_$count -net_name ${round}_weak_net_$count
  } else {
    set location [lmap value [[$driver getInst] getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $::env(ECO_WEAK_BUFFER) -net $name -location $location \
      -buffer_name ${round}_weak_$count -net_name ${round}_weak_net_$count
  }
  foreach cell [get_cells -quiet -hierarchical *${round}_weak_$count*] {
    lappend buffers [sta::sta_to_db_inst $cell]
  }
  incr count
}
puts "ECO: $count weak drivers buffered"

# A strong buffer takes every load of its net, which can break the fanout
# limit again
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT) -verbose

# Kept from the buffer removal of repair_timing, whose estimate would call
# them useless.  global_connect skips dont_touch cells, so it comes first.
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}

level_step repair_begin -setup
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -verbose {*}$::env(ECO_SETUP_REPAIR_ARGS)
level_step repair_end -setup

# Hold repair may then delay the loads behind them.  A later round finds a
# net with only a dont_touch load unrepairable (RSZ-3015).
foreach buffer $buffers {
  $buffer setDoNotTouch 0
}
level_step repair_begin -hold
repair_timing -hold  -hold_margin  $::env(ECO_HOLD_MARGIN_NS)  -verbose
level_step repair_end -hold
read_constraints shift
level_step repair_begin -hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -verbose
level_step repair_end -hold
read_constraints func

# Only new and resized cells move, into the row space that decap left
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
level_step before_legalize
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell go, and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ============================================================================
# Route
# ============================================================================

set route_args [list -output_drc $reports/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas && $::env(ECO_ANTENNA_ROUNDS) == 0} {
  puts "Antenna nets left to the last round: $antennas"
}
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 50 "unrouted nets remain after the repair"
}

level_hook post

write_db $::env(STAGE_OUTPUT)
