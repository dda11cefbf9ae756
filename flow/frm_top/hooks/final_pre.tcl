# ============================================================================
# final_pre.tcl
# Finish on a database read back from DEF
# ============================================================================

# After the repair rounds on the routed top, filler_placement never
# returned: one instance-name lookup ran for over twenty minutes, while the
# routed database before the repair filled in a second.  A copy written as
# DEF and read back into a new database filled in a second too (r09).  So
# the stage's input is written as DEF and read back, and the stage runs
# again on that copy in a session of its own, whose output is the stage's.
if {![info exists ::env(FINAL_FROM_DEF)]} {
  set folder [file dirname $::env(STAGE_OUTPUT)]
  write_def $folder/input.def

  set ::env(REBUILD_DEF)    $folder/input.def
  set ::env(REBUILD_ODB)    $folder/input.odb
  set ::env(FINAL_FROM_DEF) 1
  set openroad [list openroad -exit -no_init -threads $::env(NUM_CORES)]
  exec {*}$openroad $::env(FRM_ROOT)/flow/frm_top/hooks/final_rebuild.tcl >@ stdout 2>@ stderr

  set ::env(STAGE_INPUT) $folder/input.odb
  exec {*}$openroad $::env(FRM_ROOT)/flow/scripts/finish.tcl >@ stdout 2>@ stderr
  exit
}
