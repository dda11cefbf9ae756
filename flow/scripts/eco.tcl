# ============================================================================
# eco.tcl
# Timing repair on the routed block, rerouting touched nets
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open_corners.tcl
level_hook pre
set ::clock_tree_built 1
set block   [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]

# Parasitics of the routed input, as extracted by its timing report
read_constraints func
read_spef [file rootname $::env(STAGE_INPUT)]_func.spef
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
# driver.  The buffer is added through odb, since insert_buffer crashes on
# these nets.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set listing [sta::redirect_string_end]
set weak [dict create]
foreach line [split $listing \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
      dict set weak [get_full_name $net] $net
    }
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
set round   [file tail [file dirname $::env(STAGE_OUTPUT)]]
set strong  [[ord::get_db] findMaster $::env(ECO_WEAK_BUFFER)]
set count   0
set buffers {}
dict for {name sta_net} $weak {
  set net    [sta::sta_to_db_net $sta_net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set buffer [odb::dbInst_create $block $strong ${round}_weak_$count]
  set out    [odb::dbNet_create $block ${round}_weak_net_$count]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  incr count
}
puts "ECO: $count weak drivers buffered"

# Kept from the buffer removal of repair_timing, whose estimate would call
# them useless.  global_connect skips dont_touch cells, so it comes first.
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -verbose
repair_timing -hold  -hold_margin  $::env(ECO_HOLD_MARGIN_NS)  -verbose
read_constraints shift
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -verbose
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
for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 50 "unrouted nets remain after the repair"
}

level_hook post

write_db $::env(STAGE_OUTPUT)
