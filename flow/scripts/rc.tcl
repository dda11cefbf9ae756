# ============================================================================
# rc.tcl
# Wire and via parasitics as sign-off reads them
# ============================================================================

# The kit's extraction rules are nominal.  Sign-off scales every capacitance
# by the spread of the kit's other rule sets, up at the slow corner and down
# at the fast one, so estimates and extracted SPEF are scaled alike here.
set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}

# Cut resistance as the technology LEF states it.  The kit's setRC.tcl sets a
# tenth of that (2 ohms a Via1 cut against 20), and sign-off takes the LEF's.
set tech_lef [open $kit/lef/sg13g2_tech.lef]
set layer    ""
set cut      0
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut   0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
close $tech_lef

# Wire estimates of each loaded corner, from the kit's figures
set corners [sta::scenes]
set kit_rc  [open $kit/setRC.tcl]
foreach line [split [read $kit_rc] \n] {
  if {![regexp {^(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)} \
          $line -> command resistance capacitance]} {
    continue
  }
  dict for {corner scale} $::rc_scale {
    if {$corner in $corners} {
      {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
close $kit_rc

# An extracted SPEF, read with each loaded corner's capacitance, or with the
# named corner's in a session of one corner.  The copies lie beside it.
proc read_corner_spef {spef {named ""}} {
  set file    [open $spef]
  set nominal [read $file]
  close $file
  set corners [expr {$named eq "" ? [sta::scenes] : [list $named]}]
  foreach corner $corners {
    set scale 1.0
    if {[dict exists $::rc_scale $corner]} {
      set scale [dict get $::rc_scale $corner]
    }
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
    if {$named eq ""} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
  }
}
