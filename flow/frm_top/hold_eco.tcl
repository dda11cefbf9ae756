# ============================================================================
# hold_eco.tcl
# Hold repair of the routed top at the fast corner alone
# ============================================================================

# With both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its gate at the fast corner too, so the two-corner rounds leave the
# crossings between core_clk and axi_clk out of their hold repair.  This
# round loads the fast corner alone, as sign-off times it, and repairs every
# hold miss that is left, those crossings included.
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::env(CORNER_LIB_FILES) {}
source $::env(FRM_ROOT)/flow/scripts/open.tcl
source $::env(FRM_ROOT)/flow/scripts/rc.tcl
level_hook pre

set ::clock_tree_built 1
set block   [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]

proc report_fast {label} {
  set scene [sta::find_scene fast]
  puts [format "%-12s %-5s fast wns %8.3f ns  hold %8.3f ns" $label $::env(SIGNOFF_MODE) \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

# Hold of every endpoint between core_clk and axi_clk, as this session
# reads it, for comparison with sign-off's fast corner
proc report_crossing_hold {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s %-8s %9s  %-50s %s" from to slack_ns endpoint startpoint]
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      puts $file [format "%-8s %-8s %9.4f  %-50s %s" $from $to \
        [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  close $file
}

set antennas_only [info exists ::env(HOLD_ECO_ANTENNAS_ONLY)]
if {!$antennas_only} {
  read_constraints func
  read_corner_spef [file rootname $::env(STAGE_INPUT)]_func.spef
  est::set_parasitics_src placement
  report_fast routed
}

# ============================================================================
# Antennas
# ============================================================================

# The first round leaves its antenna nets here, since its own antenna repair
# stopped the router.  They are repaired before anything else in this
# session, with room made in the decap beside each gate that breaks the
# ratio.
source $::env(FRM_ROOT)/flow/frm_top/hooks/eco_decap.tcl
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)]
for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $reports/antenna_$round.rpt]} {
    break
  }
  set file  [open $reports/antenna_$round.rpt]
  set gates [dict create]
  foreach {line name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/[^/\s]+\s} [read $file]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set gates $name $inst
    }
  }
  close $file
  clear_decap_beside [dict values $gates]
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_args
}
if {$antennas_only} {
  check_antennas -report_file $reports/antenna.rpt
  write_db $::env(STAGE_OUTPUT)
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# A delay cell for an input port is set on the straight line from its pin
# to its first cell, which for the s_axi_ ports and the south scan inputs
# lies over a partition or beside the pins, where no row is within the
# legalizer's reach (scan_in[57], DPL-0036, r09).  Inputs are left to the
# earlier rounds, and the s_axi_ ports' outputs with them.
#
# The repair legalizes each delay cell as it goes, and one found no free
# site (hold8109, DPL-0036, r09), so decap goes beside every endpoint that
# misses hold, and beside its driver, first.
#
# func comes before shift and is not read again: after shift, OpenSTA keeps
# shift's reference-pin input delays beside func's, and func read again
# gave -11 ns of setup at fast, which the repair would protect.
foreach mode {func shift} {
  if {$mode ne "func"} {
    read_constraints $mode
  }
  set_false_path -hold -from [all_inputs]
  if {[llength [get_clocks -quiet s_axi_aclk]]} {
    set_false_path -hold -to [get_clocks s_axi_aclk]
  }

  set ends [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN_NS) \
                 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    foreach load [concat [list $pin] [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]] {
      if {![catch {get_cells -quiet -of_objects $load} cell] && [llength $cell]} {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
          dict set ends [$inst getName] $inst
        }
      }
    }
  }
  clear_decap_beside [dict values $ends]

  report_fast hold
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -verbose
  report_fast repair
  if {$mode eq "func"} {
    report_crossing_hold $reports/crossing_hold.rpt
  }
}

# ============================================================================
# Diodes behind partition outputs
# ============================================================================

# Inside the partition an output's driver may reach its pin only through
# Metal5, so while the top's lower metals are made, a gate that the output
# feeds sees the whole top wire with no drain joined.  The antenna check
# credits the output's diffusion area from the partition's abstract at
# every layer, so the repair does not see this (cumulative ratios up to
# 1,131 against 200 in r13's GDS, read by a stricter copy of the kit's
# deck).  Each top gate that a partition output feeds gets a diode beside
# it, unless a diode of its net stands within 10 um.  A diode elsewhere on
# the net is joined only through the upper metals, and left hold7012 at a
# ratio of 233 in r15 when a net with any diode was passed over.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_reach  [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set fed_gates    {}
set diode_pairs  {}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "frm_part"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set gates  {}
    set diodes {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes [[$sink getInst] getLocation]
      } elseif {[$sink isInputSignal]} {
        lappend gates [$sink getInst]
      }
    }
    foreach gate $gates {
      lassign [$gate getLocation] gate_x gate_y
      set covered 0
      foreach location $diodes {
        lassign $location x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $diode_reach} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master output_diode_[llength $fed_gates]]
      [$diode findITerm A] connect $net
      $diode setLocation $gate_x $gate_y
      $diode setPlacementStatus PLACED
      lappend diodes [list $gate_x $gate_y]
      lappend fed_gates $gate
      lappend diode_pairs $gate $diode
    }
  }
}
clear_decap_beside $fed_gates

# ============================================================================
# Output port drivers
# ============================================================================

# The tree stage's hold repair put delay cells between five s_axi_rdata
# output buffers and their north pins (r15).  A delay cell is too weak for
# that wire: hold5971 drove 338 fF at slow against its 300 fF limit, which
# this session's fast corner does not show.  Each output port that a delay
# cell drives gets a buf_8 beside that cell.
set port_drivers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name     port_driver_[llength $port_drivers]
  set location [lmap value [[$driver getInst] getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location $location \
    -buffer_name $name -net_name ${name}_net
  foreach cell [get_cells -quiet ${name}*] {
    lappend port_drivers [sta::sta_to_db_inst $cell]
  }
}
clear_decap_beside $port_drivers
puts "Output ports given a buf_8 behind a delay cell: [llength $port_drivers]"
puts "Diodes behind partition outputs: [llength $fed_gates]"

# Only new cells move, into the row space that decap left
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

# A diode that legalization set beyond reach of its gate leaves the gate's
# lower wires unprotected: in r18 hold7006, a delay cell among other delay
# cells, kept a Metal3 ratio of 289.95 against 200 with its diode 27 um
# away, through every antenna round. Such a gate moves, with its diode
# beside it, to the nearest place with room for both. The place is found by
# legalizing a buf_8 (6.24 um, wider than any delay cell and a diode
# together) at the gate with every other cell held, and the buf_8 is then
# removed.
set pair_master [[ord::get_db] findMaster sg13g2_buf_8]
set held        {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set moved_pairs 0
foreach {gate diode} $diode_pairs {
  lassign [$gate getLocation] gate_x gate_y
  lassign [$diode getLocation] diode_x diode_y
  if {abs($diode_x - $gate_x) + abs($diode_y - $gate_y) <= $diode_reach} {
    continue
  }
  if {[[$gate getMaster] getWidth] + [$diode_master getWidth] > [$pair_master getWidth]} {
    puts "Gate [$gate getName] is too wide to move beside its diode, which stays where it is"
    continue
  }
  set place [odb::dbInst_create $block $pair_master diode_pair_place]
  $place setLocation $gate_x $gate_y
  $place setPlacementStatus PLACED
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)
  lassign [$place getLocation] place_x place_y
  set orient [$place getOrient]
  odb::dbInst_destroy $place
  set gate_width [[$gate getMaster] getWidth]
  foreach {inst x} [list $gate $place_x $diode [expr {$place_x + $gate_width}]] {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $place_y
    $inst setPlacementStatus LOCKED
  }
  puts "Gate [$gate getName] and its diode moved beside each other, [format %.2f [ord::dbu_to_microns [expr {abs($place_x - $gate_x) + abs($place_y - $gate_y)}]]] um from the gate's place"
  incr moved_pairs
}
puts "Gates moved beside their diodes: $moved_pairs"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach {gate diode} $diode_pairs {
  $gate setPlacementStatus PLACED
  $diode setPlacementStatus PLACED
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new or changed cell go, and are routed again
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
puts "Hold ECO: [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ============================================================================
# Route
# ============================================================================

# The router goes over the whole die again even with nothing to route, so a
# round without a change keeps its input's wires.
if {[dict size $touched]} {
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/antenna_hold.rpt]
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 60 "unrouted nets remain after the hold repair"
}

level_hook post

# A repair after an incremental global route in one session stopped the
# router in its first round (r09), and one net the reroute made broke the
# antenna ratio (279.58, r09).  The reroute's antenna nets are therefore
# repaired in a session of its own, which writes the stage's output.
if {$antennas} {
  set routed $reports/hold_routed.odb
  write_db $routed
  set ::env(STAGE_INPUT)            $routed
  set ::env(HOLD_ECO_ANTENNAS_ONLY) 1
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FRM_ROOT)/flow/frm_top/hold_eco.tcl \
    >@ stdout 2>@ stderr
  exit
}
check_antennas -report_file $reports/antenna.rpt
write_db $::env(STAGE_OUTPUT)
