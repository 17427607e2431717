# SPARE CELLS
# Clusters of spare cells for metal-only fixes, placed on a grid after global
# placement and legalized with the rest. Every input is tied low through the
# cluster's own tie cell and every output is left open.

# Grid points in um from the core's south-west corner.
proc spare_grid_points {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  lassign $::spare_congested_strip strip_low strip_high
  set points {}
  for {set column 0} {$column < $::spare_columns} {incr column} {
    set x [expr {$width * (2 * $column + 1) / (2.0 * $::spare_columns)}]
    set thinned [expr {$x >= $strip_low - $::spare_strip_reach && $x <= $strip_high + $::spare_strip_reach}]
    for {set row 0} {$row < $::spare_rows} {incr row} {
      if {$thinned && $row ni $::spare_congested_rows} {
        continue
      }
      lappend points [list $x [expr {$height * (2 * $row + 1) / (2.0 * $::spare_rows)}]]
    }
  }
  return $points
}

# The row nearest a point, and the point moved into it. A grid point inside
# a macro, its halo or a blocked row piece lands on the closest row outside.
proc nearest_row {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $inside_x]
    }
  }
  return [lrange $best 1 2]
}

proc row_below {row} {
  set box [$row getBBox]
  foreach other [[ord::get_db_block] getRows] {
    set other_box [$other getBBox]
    if {[$other_box yMax] == [$box yMin] && [$other_box xMin] <= [$box xMin] && [$other_box xMax] >= [$box xMax]} {
      return $other
    }
  }
  return ""
}

proc create_spare_cluster {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "%s_%02d" $::spare_prefix $index]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tielo]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  foreach {master_name count} $::spare_cluster {
    set master [$db findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Half the cluster in the grid point's row and half in the row below, if
  # that row runs under it, so that the cluster spans about 4 um.
  lassign [nearest_row [dbu $x] [dbu $y]] row center_x
  set rows [list $row]
  set below [row_below $row]
  if {$below ne ""} {
    lappend rows $below
  }
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set per_row [expr {$total / [llength $rows] + 1}]
  set placed 0
  foreach row $rows {
    set box [$row getBBox]
    set cursor [expr {max([$box xMin], min($center_x - $per_row / 2, [$box xMax] - $per_row))}]
    set filled 0
    while {$placed < [llength $cells] && $filled < $per_row} {
      set inst [lindex $cells $placed]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$box yMin]
      $inst setPlacementStatus PLACED
      set width [[$inst getMaster] getWidth]
      incr cursor $width
      incr filled $width
      incr placed
    }
  }

  # Repair must never size, move or remove a spare. The flops get the same
  # hold only after the clock tree, whose builder stops on them.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

proc place_spare_cells {} {
  set core [[ord::get_db_block] getCoreArea]
  set index 0
  set cells 0
  foreach point [spare_grid_points] {
    lassign $point x y
    set core_x [expr {[microns [$core xMin]] + $x}]
    set core_y [expr {[microns [$core yMin]] + $y}]
    incr cells [create_spare_cluster $index $core_x $core_y]
    incr index
  }
  puts "SPARES $index clusters, $cells cells"
}

proc protect_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "SPARES $count flops set don't-touch"
}
