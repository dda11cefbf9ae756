# ============================================================================
# abstract_antenna.tcl
# Antenna figures of the abstract's signal pins
# ============================================================================

set block [ord::get_db_block]

# Gate and diffusion area of every pin in a LEF file, the largest entry of
# each as OpenROAD takes it, keyed by master and pin
proc read_pin_antennas {lef_file} {
  set areas  [dict create]
  set master ""
  set pin    ""
  set model  OXIDE1
  set stream [open $lef_file]
  foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set master [lindex $words 1]
      }
      PIN {
        set pin   [lindex $words 1]
        set model OXIDE1
        dict set areas $master $pin [dict create gate 0.0 diff 0.0]
      }
      ANTENNAMODEL {
        set model [lindex $words 1]
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        set value [lindex $words 1]
        if {![string is double -strict $value]} {
          error "$lef_file: cannot read $line"
        }
        set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        if {$key eq "gate" && $model ne "OXIDE1"} {
          continue
        }
        if {$value > [dict get $areas $master $pin $key]} {
          dict set areas $master $pin $key $value
        }
      }
    }
  }
  close $stream
  return $areas
}

# ============================================================================
# Masters as loaded
# ============================================================================

# The Tcl binding of dbTechAntennaPinModel getGateArea and dbMTerm
# getDiffArea needs a C++ vector that Tcl cannot pass, so each library is
# written out by odb's own LEF writer and its antenna lines are read back.
set views        [file dirname $::env(VIEW_LEF)]
set master_areas [dict create]
foreach lib [[ord::get_db] getLibs] {
  set lib_file $views/antenna_[$lib getName].lef
  odb::write_lef $lib $lib_file
  set master_areas [dict merge $master_areas [read_pin_antennas $lib_file]]
  file delete $lib_file
}

# ============================================================================
# Sums over each pin's net
# ============================================================================

# Gate area counts the inputs on the net.  Diffusion area counts every pin
# that has any, which is the drivers and the port diodes.
set figures [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm  [$iterm getMTerm]
    set areas  [dict get $master_areas [[$mterm getMaster] getName] [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      set gate [expr {$gate + [dict get $areas gate]}]
    }
    set diff [expr {$diff + [dict get $areas diff]}]
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict set figures [$bterm getName] [dict create gate $gate diff $diff layer $layer]
}

# ============================================================================
# Abstract
# ============================================================================

# The level above checks the nets that enter this block with the installed
# OpenROAD's check_antennas.  From a block pin it takes only the largest ANTENNAGATEAREA
# of the OXIDE1 model (AntennaChecker gateArea) and the largest
# ANTENNADIFFAREA (AntennaChecker diffArea), and it counts the pin as a gate
# when it is an input with gate area (isValidGate).  It reads no
# ANTENNAPARTIALMETALAREA, ANTENNAPARTIALCUTAREA or ANTENNAMAXAREACAR, so the
# metal inside the block is left out.  The lines go after the pin's USE, in
# the order and form of the kit's SRAM abstracts.
set stream [open $::env(VIEW_LEF)]
set lines  [split [read -nonewline $stream] \n]
close $stream

set text  {}
set pin   ""
set pins  0
set gates 0
set diffs 0
foreach line $lines {
  lappend text $line
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    continue
  }
  if {![regexp {^\s+USE SIGNAL ;} $line] || ![dict exists $figures $pin]} {
    continue
  }
  dict with figures $pin {
    incr pins
    if {$diff > 0} {
      lappend text [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff $layer]
      incr diffs
    }
    if {$gate > 0} {
      lappend text "    ANTENNAMODEL OXIDE1 ;"
      lappend text [format "      ANTENNAGATEAREA %.5f LAYER %s ;" $gate $layer]
      incr gates
    }
  }
}
if {$pins != [dict size $figures]} {
  utl::error FLW 80 "$::env(VIEW_LEF): $pins of [dict size $figures] signal pins found"
}

set stream [open $::env(VIEW_LEF) w]
puts $stream [join $text \n]
close $stream
puts "abstract_antenna: $pins signal pins, $gates with gate area, $diffs with diffusion area"

# ============================================================================
# Read back
# ============================================================================

# The abstract is read into a database of its own and written again by
# odb, so that a line the LEF reader drops or misreads stops the view here.
set readback [odb::dbDatabase_create]
odb::read_lef $readback $kit/lef/sg13g2_tech.lef
set lib      [odb::read_lef $readback $::env(VIEW_LEF)]
set lib_file $views/antenna_readback.lef
odb::write_lef $lib $lib_file
set read_areas [read_pin_antennas $lib_file]
file delete $lib_file
odb::dbDatabase_destroy $readback

dict for {name figure} $figures {
  if {![dict exists $read_areas [$block getName] $name]} {
    utl::error FLW 81 "$::env(VIEW_LEF): pin $name not read back"
  }
  foreach key {gate diff} {
    set written [dict get $figure $key]
    set read    [dict get $read_areas [$block getName] $name $key]
    if {abs($written - $read) > 1e-4} {
      utl::error FLW 82 "$::env(VIEW_LEF): pin $name $key area $written written, $read read back"
    }
  }
}
