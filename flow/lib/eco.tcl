source [file join [file dirname [info script]] backend.tcl]

set eco_dir $build_dir/eco
file mkdir $eco_dir $eco_dir/reports

# The functional constraints hold some ports by case analysis, which leaves
# the nets behind them without slew, while sign-off's slew check reads them.
# Slew repair and the slew count run with those ports free, and the case
# analysis is set again for timing repair.
proc with_free_case_ports {script} {
  dict for {port value} $::eco_free_case_ports {
    unset_case_analysis [get_ports $port]
  }
  set code [catch {uplevel 1 $script} result]
  dict for {port value} $::eco_free_case_ports {
    set_case_analysis $value [get_ports $port]
  }
  return -code $code $result
}

open_built_stage $build_dir/5_route.odb
source $flow_dir/$design/clock.tcl
source $flow_dir/$design/eco.tcl

# The round times on the extraction of the routed views, one file a corner.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_${corner}.spef
}
report_stage_slack eco_start $eco_dir/reports/eco_start_summary.rpt

# CELLS AND CONNECTIONS BEFORE AN EDIT
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
proc take_snapshot {} {
  set ::cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::nets_before [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::nets_before [$net getName] [net_pins $net]
    }
  }
}

# Cells that were there and kept their size are locked while the new and
# resized ones are legalized, so that only those move.
proc legalize_changed_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# WIRES OF CHANGED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its
# wires and is routed again.
proc clear_changed_wires {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      incr added
    }
  }
  puts "ECO [dict size $touched] nets to route again, $added cells added"
}

# DETAILED ROUTE, ANTENNAS AND FILL
# The router stops once its count of violations no longer falls, and a
# further call goes on from its wires, so it is called again while the count
# still falls.
proc route_round {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max -verbose 1
  set fp [open $report]
  set count [regexp -all {violation type} [read $fp]]
  close $fp
  return $count
}

proc route_changes {} {
  set report $::eco_dir/reports/eco_route_drc.rpt
  set violations [route_round $report]
  for {set round 1} {$violations > 0 && $round < $::eco_route_rounds} {incr round} {
    set before $violations
    set violations [route_round $report]
    puts "ECO route round [expr {$round + 1}]: $before violations before, $violations after"
    if {$violations >= $before} {
      break
    }
  }
  if {[check_antennas -report_file $::eco_dir/reports/eco_antennas.rpt]} {
    repair_antennas -jumper_only
    route_round $report
    check_antennas -report_file $::eco_dir/reports/eco_antennas.rpt
  }
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}

# Pins over the slew or load limit at either corner, with the case ports free.
proc slew_violators {} {
  with_free_case_ports {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

# EDITS
take_snapshot
remove_fillers
global_route -start_incremental
apply_eco_edits
legalize_changed_cells
clear_changed_wires
global_route -end_incremental
route_changes
extract_corners $eco_dir/5_route
report_stage_slack eco_edits $eco_dir/reports/eco_edits_summary.rpt

# SLEW ROUNDS ON THE EXTRACTED WIRES
# Repair during the edits prices new and changed nets from global routing,
# which can read a long wire low, so the slews are counted again on the
# extracted wires and mended there while any pin is over.
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  set count [slew_violators]
  puts "ECO slew round $round: $count pins over the slew or load limit on the extracted wires"
  if {!$count} {
    break
  }
  take_snapshot
  remove_fillers
  global_route -start_incremental
  with_free_case_ports {
    repair_design -slew_margin $eco_slew_margin {*}[tool_repair_design_options]
  }
  legalize_changed_cells
  clear_changed_wires
  global_route -end_incremental
  route_changes
  extract_corners $eco_dir/5_route
}
puts "ECO after the slew rounds: [slew_violators] pins over the slew or load limit on the extracted wires"

write_db $eco_dir/5_route.odb
write_def $eco_dir/5_route.def
puts "STAGE eco saved"

with_free_case_ports {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/eco_slew.rpt
}
report_stage_slack eco $eco_dir/reports/eco_summary.rpt
