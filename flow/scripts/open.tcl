# ============================================================================
# open.tcl
# Views, stage input and constraints for one session
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Timing views of one corner, the slow one unless a stage names another
set corner_libs $::env(SLOW_LIB_FILES)
if {[info exists ::env(CORNER_LIB_FILES)]} {
  set corner_libs $::env(CORNER_LIB_FILES)
}
if {[info exists ::env(BLOCK_LIBS)]} {
  lappend corner_libs {*}$::env(BLOCK_LIBS)
}
foreach lib $corner_libs {
  read_liberty $lib
}

# Stage input: a netlist for the first stage, a database after it
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
}

# Wire parasitics and cells kept out of repair
source $kit/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The constraints of one mode, failing on any name that matches nothing
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $text]
  if {$misses} {
    utl::error FLW 1 "$::env(SDC_FILE) in $mode: $misses names match nothing"
  }
}

# Level hooks
# A level may add its own steps to a shared stage in
# flow/LEVEL/hooks/STAGE_pre.tcl (after opening) and STAGE_post.tcl (before
# the database is written).
proc level_hook {when} {
  set stage [file tail [file dirname $::env(STAGE_OUTPUT)]]
  set hook  $::env(FRM_ROOT)/flow/$::env(LEVEL)/hooks/${stage}_$when.tcl
  if {[file exists $hook]} {
    puts "Level hook $hook"
    uplevel #0 [list source $hook]
  }
}

# Level steps
# A shared stage names the points where a level may need a step of its own,
# by level_step NAME.  The level's hook for that stage defines the step as
# the proc step_NAME, and a stage without it goes straight on.
proc level_step {name args} {
  if {[info commands ::step_$name] eq ""} {
    return
  }
  puts "Level step $name $args"
  uplevel #0 [list ::step_$name {*}$args]
}
