# NETLIST AREA
# Scan flops replace the plain flops after the floorplan, so their extra area
# is counted into the outline now.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
      set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

# OUTLINE
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set tap_estimate [expr {$core_rows * (int($core_width / (2.0 * $tap_distance)) + 3) * $tap_area}]
set planned_utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area + $tap_estimate) / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

puts [format "FLOORPLAN cells %.1f um2, scan growth %.1f um2, macros %.1f um2, taps about %.1f um2" \
  $cell_area $scan_growth $macro_area $tap_estimate]
puts [format "FLOORPLAN core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.2f %%" \
  $core_width $core_height $core_rows $core_sites $die_width $die_height $planned_utilization]

# MACROS
# Staging macros stand back to back at W/8, 3W/8, 5W/8 and 7W/8 on the south
# edge. The even lane's pins face west (R0) and the odd lane's east (MY).
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set stage_insts {}
set index_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] \
    $stage_macro {
      if {![regexp {lane\D*(\d+)} $name -> lane]} {
        error "no lane in the staging macro name $name"
      }
      lappend stage_insts [list $lane $inst]
    } \
    $index_macro {
      set order [lsearch -exact [lmap pattern $index_macro_order {string match $pattern $name}] 1]
      if {$order < 0} {
        error "index macro $name matches no pattern of index_macro_order"
      }
      lappend index_insts [list $order $inst]
    }
}
if {[llength $stage_insts] != 8 || [llength $index_insts] != 2} {
  error "expected 8 staging and 2 index macros, found [llength $stage_insts] and [llength $index_insts]"
}

# PIN ACCESS
# The macro pins are 24 nm squares on M4 in one column at the macro's pin
# edge, and M1 to M3 are blocked over the whole macro. The router therefore
# joins each pin by a short M4 stub to a via from the nearest M5 track. When
# that track lies inside the macro, the via pad and its patch reach the
# macro's own M4 supply bars and break end-of-line spacing. Each macro is
# moved by less than a track pitch so that the nearest M5 track lies just
# outside the pin column, between its outer edge and half a pitch from the
# pins' centre. The M4 tracks must also run through every pin.
proc pin_centres {inst axis} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$axis eq "x"} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  return [lsort -unique -real $centres]
}

proc track_grid {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

proc track_offset {centre grid} {
  lassign $grid origin step
  set offset [expr {fmod($centre - $origin, $step)}]
  return [expr {$offset < 0 ? $offset + $step : $offset}]
}

# Places a macro with its lower left corner near x y (um), moved toward the
# side given (-1 west, 1 east, 0 either). The pin offsets inside the macro are
# read from a first placement at the core origin.
proc place_on_tracks {inst x y orientation side lower} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $::core_x0 $::core_y0] -orientation $orientation
  set box [$inst getBBox]
  set columns [pin_centres $inst x]
  if {[llength $columns] != 1} {
    error "the pins of $name stand in [llength $columns] columns"
  }
  set rows [lmap centre [pin_centres $inst y] {expr {$centre - [$box yMin]}}]

  # Access via position relative to the macro's west edge, midway between
  # the pins' outer edge and half a track pitch out from their centre.
  set grid [track_grid $::macro_access_layer x]
  set step [lindex $grid 1]
  set centre [expr {[lindex $columns 0] - [$box xMin]}]
  if {$centre < [$box dx] / 2.0} {
    set outer 0.0
    set via [expr {($outer + $centre - $step / 2.0) / 2.0}]
  } else {
    set outer [$box dx]
    set via [expr {($outer + $centre + $step / 2.0) / 2.0}]
  }

  set x [dbu $x]
  set offset [track_offset [expr {$x + $via}] $grid]
  if {$side < 0 || ($side == 0 && $offset <= $step / 2.0)} {
    set x [expr {round($x - $offset)}]
  } else {
    set x [expr {round($x + fmod($step - $offset, $step))}]
  }

  # A macro at the north edge is lowered onto the pin layer's tracks. One
  # at the south edge stays flush with the core and must already be on them.
  set y [dbu $y]
  set grid [track_grid $::macro_pin_layer y]
  if {$lower} {
    set y [expr {$y - [track_offset [expr {$y + [lindex $rows 0]}] $grid]}]
  }

  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMin] != round($x) || [$box yMin] != round($y)} {
    error "$name went to [microns [$box xMin]] [microns [$box yMin]], not [microns $x] [microns $y]"
  }
  foreach centre [pin_centres $inst y] {
    if {[track_offset $centre $grid] > 0.5} {
      error "pin row of $name at [microns $centre] um lies off the $::macro_pin_layer tracks"
    }
  }
  $inst setPlacementStatus FIRM
}

foreach entry [lsort -integer -index 0 $stage_insts] {
  lassign $entry lane inst
  set width [microns [[$inst getMaster] getWidth]]
  set center [expr {$core_x0 + $core_width * (2 * ($lane / 2) + 1) / 8.0}]
  if {$lane % 2 == 0} {
    place_on_tracks $inst [expr {$center - $width}] $core_y0 R0 -1 0
    set seam [microns [[$inst getBBox] xMax]]
  } else {
    place_on_tracks $inst $seam $core_y0 MY 1 0
  }
}

# Index macros stand on the north edge at W/4 and 3W/4, pins toward the
# centre, with their top at the core edge before they are snapped.
foreach entry [lsort -integer -index 0 $index_insts] fraction {0.25 0.75} orientation {MY R0} {
  set inst [lindex $entry 1]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  place_on_tracks $inst [expr {$core_x0 + $core_width * $fraction - $width / 2.0}] [expr {$core_y1 - $height}] $orientation 0 1
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "MACRO %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# ROWS AND TAPS
# The keep-out is made by cutting the rows back from every macro. The back
# of a staging pair has no rows, so one width a direction serves all macros.
cut_rows -halo_width_x $macro_halo_pin_side -halo_width_y $macro_halo_row

# A row piece too short for a tap of its own is removed and blocked.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < $min_row_length} {
    create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    puts [format "FLOORPLAN blocked a %.2f um row piece at %.2f %.2f" [microns [$box dx]] [microns [$box xMin]] [microns [$box yMin]]]
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# The pins are release 1.1's, shape for shape, so that the chip takes the
# block without a change at its edge. The table was written from release
# 1.1's layout, whose pins the first release's floorplan placed from the
# data flow (lane ports in lane order on the south edge, clk at the centre
# of the north edge with the issue and register ports beside it, scan on
# the west edge).
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line ,] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
close $table
