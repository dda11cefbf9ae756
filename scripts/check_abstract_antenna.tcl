# ============================================================================
# check_abstract_antenna.tcl
# Abstract antenna figures against sums from the cell LEFs
# ============================================================================

# Run as: CHECK_DATABASE=build/LEVEL/final/LEVEL.odb CHECK_LEF=build/LEVEL/views/LEVEL.lef
#   openroad -exit -no_init -threads 1 scripts/check_abstract_antenna.tcl
# At the top, CHECK_PART_LEF names the partition abstract that the top was
# built with.

set tolerance_um2 1e-3

proc fail {message} {
  puts "FAIL abstract_antenna: $message"
  exit 1
}

foreach name {CHECK_DATABASE CHECK_LEF} {
  if {![info exists ::env($name)]} {
    fail "$name names no file"
  }
}
# ANTENNA_DROP_LOAD=1 leaves the input pin's last gate load out of its sum,
# so that the check's own test sees it fail
set drop_load [expr {[info exists ::env(ANTENNA_DROP_LOAD)] && $::env(ANTENNA_DROP_LOAD) eq "1"}]

# Gate area (OXIDE1) and diffusion area of every pin of every macro in a LEF
# file, the largest entry where a pin has several, keyed by macro and pin
proc parse_lef {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set text   [read $stream]
  close $stream
  set pins   [dict create]
  set macro  ""
  set pin    ""
  set model  OXIDE1
  set number 0
  foreach line [split $text \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set key   [lindex $words 0]
    if {$key eq "MACRO"} {
      set macro [lindex $words 1]
    } elseif {$key eq "PIN" && $macro ne ""} {
      set pin   [lindex $words 1]
      set model OXIDE1
      dict set pins $macro $pin [dict create direction "" gate 0.0 diff 0.0 gate_lines 0 diff_lines 0]
    } elseif {$key eq "END" && [lindex $words 1] eq $pin} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {$key eq "DIRECTION"} {
      dict set pins $macro $pin direction [lindex $words 1]
    } elseif {$key eq "ANTENNAMODEL"} {
      set model [lindex $words 1]
    } elseif {$key in {ANTENNAGATEAREA ANTENNADIFFAREA}} {
      set value [lindex $words 1]
      if {![string is double -strict $value] || [lindex $words end] ne ";"} {
        fail "$file line $number: cannot read '[string trim $line]'"
      }
      if {$key eq "ANTENNAGATEAREA" && $model ne "OXIDE1"} {
        continue
      }
      set field [expr {$key eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
      dict set pins $macro $pin ${field}_lines [expr {[dict get $pins $macro $pin ${field}_lines] + 1}]
      if {$value > [dict get $pins $macro $pin $field]} {
        dict set pins $macro $pin $field $value
      }
    }
  }
  return $pins
}

# ============================================================================
# Cell figures from the kit's LEF text
# ============================================================================

set cell_lef  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set cells     [parse_lef $cell_lef]

set database $::env(CHECK_DATABASE)
if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
set block  [ord::get_db_block]
set design [$block getName]

# Each macro master is read from its own LEF: the kit's for an SRAM, and
# CHECK_PART_LEF for the partition
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $cells $master]} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    set cells [dict merge $cells [parse_lef $sram_lefs/$master.lef]]
  } elseif {$master eq "frm_part"} {
    if {![info exists ::env(CHECK_PART_LEF)]} {
      fail "$design holds $master, and CHECK_PART_LEF names no abstract of it"
    }
    set cells [dict merge $cells [parse_lef $::env(CHECK_PART_LEF)]]
  }
  if {![dict exists $cells $master]} {
    fail "no LEF gives the pins of $master ([$inst getName])"
  }
}

set abstract [parse_lef $::env(CHECK_LEF)]
if {![dict exists $abstract $design]} {
  fail "$::env(CHECK_LEF) holds no macro $design"
}

# ============================================================================
# Pins
# ============================================================================

proc cell_pin {mterm} {
  set master [[$mterm getMaster] getName]
  if {![dict exists $::cells $master [$mterm getName]]} {
    fail "no LEF gives pin [$mterm getName] of $master"
  }
  return [dict get $::cells $master [$mterm getName]]
}

# Gate loads are the input pins on the net that have gate area
proc gate_loads {bterm} {
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [dict get [cell_pin $mterm] gate] > 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The input is the first in name order with three gate loads.  A partition
# buffers nearly every input at its pin, so where no input has three, the
# first of those with the most is taken.
set input   ""
set output  ""
set most    0
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} {
    continue
  }
  set count [expr {min(3, [llength [gate_loads $bterm]])}]
  if {[$bterm getIoType] eq "INPUT" && $count > $most} {
    set input $bterm
    set most  $count
  }
  if {[$bterm getIoType] eq "OUTPUT" && $output eq ""} {
    set output $bterm
  }
}
if {$input eq ""} {
  fail "no input pin of $design has a gate load"
}
if {$output eq ""} {
  fail "$design has no output pin"
}

# ============================================================================
# Sums by hand
# ============================================================================

set failed 0
foreach bterm [list $input $output] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  puts "pin $name ([string tolower [$bterm getIoType]]), net [$net getName]"

  set gate  0.0
  set diff  0.0
  set loads [gate_loads $bterm]
  foreach iterm [$net getITerms] {
    set mterm  [$iterm getMTerm]
    set master [[$mterm getMaster] getName]
    set pin    [cell_pin $mterm]
    set label  [format "  %-40s %-32s" [[$iterm getInst] getName]/[$mterm getName] $master]
    if {$iterm in $loads} {
      if {$drop_load && $bterm eq $input && $iterm eq [lindex $loads end]} {
        puts "$label gate [format %.5f [dict get $pin gate]] dropped"
        continue
      }
      puts "$label gate [format %.5f [dict get $pin gate]]"
      set gate [expr {$gate + [dict get $pin gate]}]
    }
    if {[dict get $pin diff] > 0} {
      puts "$label diff [format %.5f [dict get $pin diff]]"
      set diff [expr {$diff + [dict get $pin diff]}]
    }
  }

  if {![dict exists $abstract $design $name]} {
    puts "FAIL abstract_antenna: pin $name is not in $::env(CHECK_LEF)"
    set failed 1
    continue
  }
  set written [dict get $abstract $design $name]
  foreach {field sum} [list gate $gate diff $diff] {
    set value [dict get $written $field]
    puts [format "  sum %s %.5f, abstract %.5f" $field $sum $value]
    if {$sum > 0 && [dict get $written ${field}_lines] == 0} {
      puts "FAIL abstract_antenna: pin $name has no ANTENNA[string toupper $field]AREA line"
      set failed 1
    } elseif {abs($sum - $value) > $tolerance_um2} {
      puts [format "FAIL abstract_antenna: pin %s %s area %.5f in the abstract, %.5f by hand" $name $field $value $sum]
      set failed 1
    }
  }
}

if {$failed} {
  fail "[$input getName] and [$output getName] of $::env(CHECK_LEF) do not match the sums by hand"
}
puts "PASS abstract_antenna: [$input getName] and [$output getName] of $::env(CHECK_LEF) match the sums by hand within $tolerance_um2 um2"
