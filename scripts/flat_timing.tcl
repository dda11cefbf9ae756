# ============================================================================
# flat_timing.tcl
# Flat setup and hold across the hierarchy
# ============================================================================

# Run as: sta -no_init -no_splash -exit scripts/flat_timing.tcl
# The first session starts one session for each mode and corner, because
# several corners in one session mix a generated clock's latency.  Each of
# them first runs a session of the top alone in openroad (FLAT_PASS set to
# reference), which gives the reference pins of the top's port delays.

set modes   {func mbist shift}
set corners {slow fast}

set root      [file normalize [file dirname [info script]]/..]
set top       [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "frm_top"}]
set part_dir  [expr {[info exists ::env(FLAT_PART_DIR)] ? $::env(FLAT_PART_DIR) : "$root/build/frm_part/final"}]
set views_dir [expr {[info exists ::env(FLAT_PART_VIEWS)] ? $::env(FLAT_PART_VIEWS) : "$root/build/frm_part/views"}]
set top_dir   [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "$root/build/frm_top/final"}]
set out_dir   [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/checks/flat_timing"}]

# Nets without parasitics that pass.  More than a few means a SPEF that
# belongs to another netlist.
set unannotated_max 10

# ============================================================================
# Sessions
# ============================================================================

if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out_dir
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set log $out_dir/${mode}_$corner.log
      set ::env(FLAT_MODE)   $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec sta -no_init -no_splash -exit [file normalize [info script]] > $log 2>@1}]
      set file [open $log]
      set lines [regexp -all -inline -line {^(?:PASS|FAIL) flat_timing .*$} [read $file]]
      close $file
      foreach line $lines {
        puts $line
      }
      if {$status || [llength $lines] == 0 || [lsearch -glob $lines FAIL*] >= 0} {
        set failed 1
      }
      if {[llength $lines] == 0} {
        puts "FAIL flat_timing $mode $corner: the session ended early, see $log"
      }
    }
  }
  exit $failed
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set pass   [expr {[info exists ::env(FLAT_PASS)] ? $::env(FLAT_PASS) : "flat"}]
set label  "flat_timing $mode $corner"
if {$pass eq "reference"} {
  append label " reference"
}

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# Drivers whose output is left open (clock-tree dummy loads, spare cells)
# have no net to annotate and are not counted.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [[sta::find_pin $name] net] ne "NULL"} {
      puts "unannotated $name"
      incr count
    }
  }
  return $count
}

# ============================================================================
# Views
# ============================================================================

set kit_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [dict create \
  slow [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
             $sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]]

# Levels: the top with the partitions inside it, or the partition alone.
# The flow writes each mode's SPEF with the kit's nominal capacitance, and
# beside it a copy for each corner scaled as sign-off scales it, which is
# read where it exists.
set levels [list frm_part $part_dir]
if {$top ne "frm_part"} {
  lappend levels $top $top_dir
}
set files [dict get $libs $corner]
set spefs [dict create]
set nominal {}
foreach {level dir} $levels {
  set spef $dir/${level}_${mode}_$corner.spef
  if {![file exists $spef]} {
    set spef $dir/${level}_$mode.spef
    lappend nominal $level
  }
  dict set spefs $level $spef
  lappend files $dir/$level.v $spef
}
lappend files $root/constraints/$top.sdc

# The top alone reads each partition instance as the abstract and the
# Liberty view of its own final run.
if {$top ne "frm_part"} {
  set kit_lef  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  set lefs [list $kit_lef/sg13g2_tech.lef \
                 $kit_lef/sg13g2_stdcell.lef \
                 $sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                 $sram_lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                 $views_dir/frm_part.lef]
  set part_lib $views_dir/frm_part_$corner.lib
  lappend files {*}$lefs $part_lib $views_dir/frm_part.v
}
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ============================================================================
# Reference pins
# ============================================================================

# The top's port budgets count from the mean clock arrival at the top's own
# registers.  at_mean_arrival in the SDC finds it in a session of the top
# alone, where the partitions are macros and left out, and that session
# prints the pin chosen for each clock.  The flat session would count the
# partitions' registers too, so its SDC takes these pins instead.
if {$pass eq "reference"} {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib [concat [dict get $libs $corner] [list $part_lib]] {
    read_liberty $lib
  }
  read_verilog $top_dir/$top.v
  link_design $top
  read_spef [dict get $spefs $top]

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $root/constraints/$top.sdc
  set unannotated [unannotated_nets]
  if {$unannotated > $unannotated_max} {
    fail "$unannotated unannotated nets, over $unannotated_max"
  }
  if {![array exists ::clock_arrival::chosen]} {
    fail "$top.sdc chose no reference pin"
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    puts "reference_pin $clock [get_full_name $::clock_arrival::chosen($key)]"
  }
  puts "PASS $label: $unannotated unannotated nets"
  exit 0
}

if {$top ne "frm_part"} {
  set netlists {}
  foreach file [list $part_dir/frm_part.v $views_dir/frm_part.v] {
    set channel [open $file]
    lappend netlists [read $channel]
    close $channel
  }
  if {[lindex $netlists 0] ne [lindex $netlists 1]} {
    fail "$views_dir and $part_dir hold different frm_part netlists"
  }
  unset netlists

  file mkdir $out_dir
  set log $out_dir/${mode}_${corner}_reference.log
  set ::env(FLAT_PASS) reference
  set status [catch {exec openroad -no_init -no_splash -threads 1 -exit [file normalize [info script]] > $log 2>@1}]
  unset ::env(FLAT_PASS)
  set channel [open $log]
  set text [read $channel]
  close $channel
  set ::port_reference_pins [dict create]
  foreach {match clock pin} [regexp -all -inline -line {^reference_pin (\S+) (\S+)$} $text] {
    dict set ::port_reference_pins $clock $pin
  }
  if {$status || ![regexp -line {^PASS } $text] || [dict size $::port_reference_pins] == 0} {
    set reason "see $log"
    regexp -line {^FAIL [^:]*: (.*)$} $text -> reason
    fail "no reference pins from the top alone: $reason"
  }
  dict for {clock pin} $::port_reference_pins {
    puts "$label: $clock ports against $pin"
  }
}

# ============================================================================
# Flat design
# ============================================================================

foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
foreach {level dir} $levels {
  read_verilog $dir/$level.v
}
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes $top} message]
set text [sta::redirect_string_end]
puts -nonewline $text
set unlinked {}
foreach {match cell instance} [regexp -all -inline -line {module (\S+) not found for instance (\S+?)\.?$} $text] {
  lappend unlinked "$instance ($cell)"
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances left unlinked, first [join [lrange $unlinked 0 2] {, }]"
}
if {$status || [catch {get_cells -hierarchical *}]} {
  fail "$top does not link: $message"
}
puts "$label: linked [llength [get_cells -hierarchical *]] instances"

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The flow's routed-stage settings: propagated clocks, mode from SIGNOFF_MODE
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Parasitics come before the SDC, as sign-off reads them, so that a
# reference pin chosen by at_mean_arrival sees the wired clock tree.  They
# are read only once, because the SDC sets every load before it asks for an
# arrival, and a second reading after the SDC, as sign-off does, gave wrong
# loads on nets inside and across the partitions.
if {$top eq "frm_part"} {
  read_spef [dict get $spefs frm_part]
} else {
  read_spef [dict get $spefs $top]
  set partitions [get_cells -filter "ref_name == frm_part" *]
  if {[llength $partitions] == 0} {
    fail "$top holds no frm_part instance"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [dict get $spefs frm_part]
  }
}

sta::redirect_string_begin
read_sdc $root/constraints/$top.sdc
set text [sta::redirect_string_end]
puts -nonewline $text
set misses [regexp -all -line {^Warning.* not found\.$} $text]
if {$misses} {
  fail "$misses names in $top.sdc match nothing"
}

set unannotated [unannotated_nets]

# The timer also lists endpoints that have a setup bound but no hold check
# (asynchronous inputs under set_max_delay with set_false_path -hold) and
# ports where a clock is created.  Only an endpoint without any setup bound
# counts here.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]
puts -nonewline $text
set unconstrained 0
set unclocked     0
set section       ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?} $line -> count]} {
    set unclocked $count
    set section   unclocked
  } elseif {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
    set section unconstrained
  } elseif {[regexp {^Warning} $line]} {
    set section ""
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$name ni $clock_sources && [get_property $endpoint slack_max] eq "INF"} {
      puts "unconstrained $name"
      incr unconstrained
    }
  }
}

# ============================================================================
# Slack
# ============================================================================

set results {}
foreach {check side} {setup max hold min} {
  set worst [expr {1e9 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e9 * [sta::total_negative_slack_cmd $side]}]
  set count [sta::endpoint_violation_count $side]
  set result [format "%s wns %.3f ns tns %.3f ns (%d endpoints" $check $worst $total $count]
  if {$worst < 0.0} {
    set negative 1
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    append result ", worst at [get_full_name [get_property $path endpoint]]"
  }
  lappend results "$result)"
}

report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay min -format end -group_path_count 20

set problems {}
if {[info exists negative]} {
  lappend problems "negative slack"
}
if {$unannotated > $unannotated_max} {
  lappend problems "over $unannotated_max unannotated nets"
}
if {$unconstrained > 0} {
  lappend problems "unconstrained endpoints"
}
if {$unclocked > 0} {
  lappend problems "register pins without a clock"
}

lappend results "$unannotated unannotated nets" "$unconstrained unconstrained endpoints" \
  "$unclocked unclocked register pins"
if {[llength $nominal]} {
  lappend results "nominal parasitics for [join $nominal { and }]"
}
set summary [join $results ", "]
if {[llength $problems]} {
  puts "FAIL $label: [join $problems {, }]: $summary"
  exit 1
}
puts "PASS $label: $summary"
