# DECOUPLING CELLS
# Decap cells go into the free gaps of the rows, largest first, after the
# last legalization and before detailed routing, so that the router sees
# their M1 shapes. Every row whose number from the core's south edge is a
# multiple of decap_free_row, less one, keeps its gaps for later cells, and
# so does every row of the band along the south edge. The decaps are locked,
# because the fill removal of an ECO round takes every spacer cell that is
# not, decaps too.

proc row_gaps {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
        dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set cursor [$box xMin]
    foreach span $spans {
      lassign $span low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} {
        continue
      }
      if {$low > $cursor} {
        lappend gaps [list $row $cursor $low]
      }
      set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < [$box xMax]} {
      lappend gaps [list $row $cursor [$box xMax]]
    }
  }
  return $gaps
}

proc place_decap_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core_y [[$block getCoreArea] yMin]
  set masters [lmap name $::decap_cells {$db findMaster $name}]
  set count 0
  set area 0
  set free 0
  foreach gap [row_gaps] {
    lassign $gap row low high
    set box [$row getBBox]
    set free [expr {$free + ($high - $low) * double([$box dy])}]
    set row_number [expr {([$box yMin] - $core_y) / [$box dy]}]
    if {$row_number % $::decap_free_row == $::decap_free_row - 1 || [$box yMin] - $core_y < [dbu $::decap_clear_south]} {
      continue
    }
    set cursor $low
    foreach master $masters {
      set width [$master getWidth]
      while {$cursor + $width <= $high} {
        set inst [odb::dbInst_create $block $master $::decap_prefix$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$box yMin]
        $inst setPlacementStatus LOCKED
        incr cursor $width
        incr count
        set area [expr {$area + $width * double([$box dy])}]
      }
    }
  }
  set unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "DECAPS %d cells, %.1f um2 of %.1f um2 free (%.1f%%)" $count [expr {$area / $unit}] \
    [expr {$free / $unit}] [expr {100.0 * $area / $free}]]
}

# Fill cells are taken out before an ECO's legalization and put back after
# its routing. Decap cells stay, so that the routed wires keep their room.
proc remove_fill_cells {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "FILL $removed fill cells removed"
}
