set block [ord::get_db_block]
set db [ord::get_db]
set chains_per_group [expr {$scan_chains / $scan_groups}]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Cuts a list of flops into pieces of the given sizes from west to east, and
# orders each piece as a serpentine of columns, so that every hop is short.
proc split_by_location {flops sizes} {
  set column_width [dbu $::scan_column_width]
  set placed {}
  foreach inst $flops {
    lappend placed [list {*}[center_of $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set pieces {}
  set start 0
  foreach size $sizes {
    set piece [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size
    set west [lindex $piece 0 0]
    set keyed {}
    foreach entry $piece {
      lassign $entry x y inst
      set column [expr {($x - $west) / $column_width}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    lappend pieces $ordered
  }
  return $pieces
}

proc even_sizes {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$total / $parts + ($part < $total % $parts)}]
  }
  return $sizes
}

# FLOPS BY GROUP AND DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
  set group_property [odb::dbIntProperty_find $inst scan_group]
  if {$group_property eq "NULL"} {
    continue
  }
  set domain [[odb::dbStringProperty_find $inst scan_domain] getValue]
  dict lappend flops "[$group_property getValue] $domain" $inst
}

# CHAINS
# Register-domain flops are on their own clock tree behind the test clock
# mux, and their gates are in group 3. They close group 3's chains behind a
# lockup latch, so every chain of the group stays the same length.
set chains {}
set tails {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set core_flops [expr {[dict exists $flops "$group core"] ? [dict get $flops "$group core"] : {}}]
  set register_flops [expr {[dict exists $flops "$group register"] ? [dict get $flops "$group register"] : {}}]
  set lengths [even_sizes [expr {[llength $core_flops] + [llength $register_flops]}] $chains_per_group]
  set register_sizes [even_sizes [llength $register_flops] $chains_per_group]
  set core_sizes [lmap length $lengths register_size $register_sizes {expr {$length - $register_size}}]
  set core_pieces [split_by_location $core_flops $core_sizes]
  set register_pieces [split_by_location $register_flops $register_sizes]
  foreach core_piece $core_pieces register_piece $register_pieces {
    lappend chains $core_piece
    lappend tails $register_piece
  }
}

# A chain must not end on a synchronizer's first stage, since the scan output
# would then follow a flop that samples an asynchronous input. Such a flop
# trades places with its neighbour.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set piece_list [expr {[llength [lindex $tails $chain]] > 0 ? "tails" : "chains"}]
  set piece [lindex [set $piece_list] $chain]
  if {[llength $piece] > 1 && [regexp $sync_first_stage [[lindex $piece end] getName]]} {
    set piece [lreplace $piece end-1 end [lindex $piece end] [lindex $piece end-1]]
    lset $piece_list $chain $piece
  }
}

# STITCH
set lockup_cell [$db findMaster $lockup_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core_piece [lindex $chains $chain]
  set register_piece [lindex $tails $chain]
  set previous_net [port_net "scan_in\[$chain\]"]
  foreach inst $core_piece {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
  }
  if {[llength $register_piece] > 0} {
    set last_core [lindex $core_piece end]
    set latch [odb::dbInst_create $block $lockup_cell scan_lockup_$chain]
    $latch setLocation {*}[$last_core getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    set previous_net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $previous_net
    foreach inst $register_piece {
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN]
    }
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "SCAN chain $chain: [expr {[llength $core_piece] + [llength $register_piece]}] flops,\
    [llength $register_piece] behind a lockup latch"
}

set lengths [lmap core_piece $chains register_piece $tails {expr {[llength $core_piece] + [llength $register_piece]}}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "SCAN chains from %d to %d flops, ratio %.4f" $shortest $longest [expr {double($longest) / $shortest}]]
