# ============================================================================
# check_spares.tcl
# Spare-cell area, reach and tied inputs on a final database
# ============================================================================

# Run as: CHECK_DATABASE=build/LEVEL/final/LEVEL.odb openroad -exit -no_init scripts/check_spares.tcl
# CHECK_SPARE_MAP defaults to spare_cells.txt beside the database.

# Targets of the specification
set area_min_pct    1.5
set distance_max_um 150.0

if {![info exists ::env(CHECK_DATABASE)]} {
  puts "FAIL spare_cells: CHECK_DATABASE names no database"
  exit 1
}
set database $::env(CHECK_DATABASE)
set map_file [file dirname $database]/spare_cells.txt
if {[info exists ::env(CHECK_SPARE_MAP)]} {
  set map_file $::env(CHECK_SPARE_MAP)
}

set failed 0
proc report {result name message} {
  puts "$result $name: $message"
  if {$result eq "FAIL"} {
    set ::failed 1
  }
}

foreach file [list $database $map_file] {
  if {![file readable $file]} {
    report FAIL spare_cells "cannot read $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {inst} {
  set box [$inst getBBox]
  return [expr {[$box getDX] * [$box getDY] / double($::dbu * $::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ============================================================================
# Cells
# ============================================================================

# Standard-cell area counts every cell but macros, fill and decap, and so
# holds the spares themselves, their tie cells and the clock tree.
set cell_area 0.0
set groups    [dict create]
set flops     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap)_} $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $inst]}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    lappend flops $inst
  }
}
if {[dict size $groups] == 0} {
  report FAIL spare_cells "no instance named spare_GROUP_* in $database"
  exit 1
}

# ============================================================================
# Area
# ============================================================================

set spare_area 0.0
set centres    {}
dict for {group insts} $groups {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set spare_area [expr {$spare_area + [area_um2 $inst]}]
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  lappend centres [list $group [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set spare_pct [expr {100.0 * $spare_area / $cell_area}]
report [expr {$spare_pct >= $area_min_pct ? "PASS" : "FAIL"}] spare_area [format \
  "%d groups, %.0f um2, %.2f%% of %.0f um2 of standard cells (all but macros, fill and decap), at least %.1f%%" \
  [dict size $groups] $spare_area $spare_pct $cell_area $area_min_pct]

# ============================================================================
# Reach
# ============================================================================

# Distance from each flop's centre to the centre of its nearest group
set farthest 0.0
set far_flop ""
set far_group ""
set misses 0
foreach inst $flops {
  lassign [centre $inst] x y
  set near 1e9
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $near} {
      set near $distance
      set near_group $group
    }
  }
  if {$near > $distance_max_um} {
    incr misses
  }
  if {$near > $farthest} {
    set farthest  $near
    set far_flop  [$inst getName]
    set far_group $near_group
  }
}
report [expr {$misses == 0 ? "PASS" : "FAIL"}] spare_distance [format \
  "%d flops, %d farther than %.0f um from a group centre, farthest %.1f um (%s, group %s)" \
  [llength $flops] $misses $distance_max_um $farthest $far_flop $far_group]

# ============================================================================
# Tied inputs
# ============================================================================

# Every input of a spare, its clock aside, is driven by a tie cell alone
set inputs 0
set loose  {}
set spares 0
dict for {group insts} $groups {
  foreach inst $insts {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[[$other getInst] getMaster] getName]
          }
        }
        set tied [expr {[llength $drivers] == 1 && [string match sg13g2_tie* $drivers]
                        && [llength [$net getBTerms]] == 0}]
      }
      if {!$tied} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $loose]} {
  report FAIL spare_inputs "[llength $loose] of $inputs inputs of $spares spare cells not tied: [lrange $loose 0 9]"
} else {
  report PASS spare_inputs "$inputs inputs of $spares spare cells, each driven by a tie cell alone"
}

# ============================================================================
# Map
# ============================================================================

# The map is what a metal ECO works from, so it must name every spare with
# its cell, place and input nets as the database has them.
set listed [dict create]
set file [open $map_file]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] >= 6} {
    dict set listed [lindex $line 1] [lrange $line 2 6]
  }
}
close $file

set wrong {}
set count 0
dict for {group insts} $groups {
  foreach inst $insts {
    incr count
    set name [$inst getName]
    if {![dict exists $listed $name]} {
      lappend wrong "$name unlisted"
      continue
    }
    set box [$inst getBBox]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
      }
    }
    lassign [dict get $listed $name] cell x y orient map_nets
    if {$cell ne [[$inst getMaster] getName] || abs($x - [$box xMin] / double($dbu)) > 0.01 ||
        abs($y - [$box yMin] / double($dbu)) > 0.01 || $orient ne [$inst getOrient] ||
        $map_nets ne [join $nets ,]} {
      lappend wrong "$name differs"
    }
    dict unset listed $name
  }
}
foreach name [dict keys $listed] {
  lappend wrong "$name not in the database"
}
if {[llength $wrong]} {
  report FAIL spare_map "[llength $wrong] entries of $map_file disagree with the database: [lrange $wrong 0 9]"
} else {
  report PASS spare_map "$count cells in $map_file match the database"
}

exit $failed
