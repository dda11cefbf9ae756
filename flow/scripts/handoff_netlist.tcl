# ============================================================================
# handoff_netlist.tcl
# Final netlist without physical-only cells
# ============================================================================

read_db $::env(HANDOFF_DATABASE)

# Physical-only masters by their LEF class, as the stock flow finds them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  utl::error FLW 70 "no physical-only master in $::env(HANDOFF_DATABASE)"
}

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts [format "Left out: %6d %s" $count $name]
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
