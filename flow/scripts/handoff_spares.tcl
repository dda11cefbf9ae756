# ============================================================================
# handoff_spares.tcl
# Spare-cell map of both levels in top coordinates
# ============================================================================

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Rows of a map that finish.tcl wrote: group, instance, cell, x and y of the
# lower-left corner in um, orientation, and pin=net for every input
proc read_map {file_name} {
  set file [open $file_name]
  gets $file
  set rows {}
  while {[gets $file line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] < 6} {
      utl::error FLW 71 "$file_name: short row '$line'"
    }
    lappend rows $fields
  }
  close $file
  if {![llength $rows]} {
    utl::error FLW 72 "$file_name holds no spare cell"
  }
  return $rows
}

set output [open $::env(HANDOFF_SPARE_MAP) w]
puts $output [format "%-12s %-24s %-18s %10s %10s %-6s %s" \
  group instance cell x_um y_um orient inputs]

# ============================================================================
# Top spares
# ============================================================================

set top_count 0
foreach row [read_map $::env(HANDOFF_TOP_SPARES)] {
  lassign $row group name cell x y orient inputs
  puts $output [format "%-12s %-24s %-18s %10.2f %10.2f %-6s %s" $group $name $cell $x $y $orient $inputs]
  incr top_count
}

# ============================================================================
# Partition spares
# ============================================================================

# Axis signs of the orientations that keep a block upright.  Partitions are
# only mirrored, so a rotated instance stops the map.
set signs {R0 {1 1} MY {-1 1} MX {1 -1} R180 {-1 -1}}

proc orient_of {sign_x sign_y} {
  dict for {orient pair} $::signs {
    if {$pair eq [list $sign_x $sign_y]} {
      return $orient
    }
  }
}

set block_name $::env(HANDOFF_BLOCK)
set block_rows [read_map $::env(HANDOFF_BLOCK_SPARES)]
set instances  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_name} {
    dict set instances [$inst getName] $inst
  }
}
if {![dict size $instances]} {
  utl::error FLW 73 "no instance of $block_name in $::env(HANDOFF_DATABASE)"
}

set block_count 0
foreach path [lsort [dict keys $instances]] {
  set inst   [dict get $instances $path]
  set orient [$inst getOrient]
  if {![dict exists $signs $orient]} {
    utl::error FLW 74 "$path is placed $orient, which the map does not transform"
  }
  lassign [dict get $signs $orient] sign_x sign_y
  lassign [$inst getOrigin] origin_x origin_y
  set box [$inst getBBox]
  puts [format "Instance %-8s %-5s origin %10.2f %10.2f um" $path $orient \
    [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}]]

  foreach row $block_rows {
    lassign $row group name cell x y cell_orient inputs
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 75 "$cell of $name is not in the top's libraries"
    }

    # Both corners of the cell, through the instance's transform
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    set xs [list [expr {$origin_x + $sign_x * $x0}] [expr {$origin_x + $sign_x * ($x0 + [$master getWidth])}]]
    set ys [list [expr {$origin_y + $sign_y * $y0}] [expr {$origin_y + $sign_y * ($y0 + [$master getHeight])}]]
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]
    if {$left < [$box xMin] || $right > [$box xMax] || $bottom < [$box yMin] || $top > [$box yMax]} {
      utl::error FLW 76 "$path/$name lands outside $path"
    }

    lassign [dict get $signs $cell_orient] cell_x cell_y
    set nets {}
    foreach pair [split $inputs ,] {
      lassign [split $pair =] pin net
      lappend nets $pin=$path/$net
    }
    puts $output [format "%-12s %-24s %-18s %10.2f %10.2f %-6s %s" $path/$group $path/$name $cell \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [orient_of [expr {$sign_x * $cell_x}] [expr {$sign_y * $cell_y}]] [join $nets ,]]
    incr block_count
  }
}
close $output

puts "Spare map: $top_count top cells and $block_count in [dict size $instances] instances of $block_name"
