source [file join [file dirname [info script]] backend.tcl]

# A round starts from this build's routed stage and its extraction, or from
# another routed database that a functional ECO names, with the edits of its
# first round and a folder of its own.
proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_start [env_or ECO_START $build_dir/5_route.odb]
set eco_start_parasitics [env_or ECO_START_PARASITICS $build_dir/final]
set eco_dir [env_or ECO_DIR $build_dir/eco]
set eco_first_edits [env_or ECO_EDITS apply_eco_edits]
set eco_mend [env_or ECO_MEND mend_misses]
set eco_name [file tail $eco_dir]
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

open_built_stage $eco_start
source $flow_dir/$design/clock.tcl
source $flow_dir/$design/eco.tcl
if {[info exists ::env(ECO_SCRIPT)]} {
  source $::env(ECO_SCRIPT)
}

# The round times on the extraction of the routed views, one file a corner.
foreach corner {slow fast} {
  read_spef -corner $corner ${eco_start_parasitics}_${corner}.spef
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
  return [dict size $touched]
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

# ONE ROUND
# The edits, then legalization and routing of what they changed, and the
# extraction of the routed wires, which the repair session then times on.
proc eco_round {edits} {
  take_snapshot
  remove_fill_cells
  global_route -start_incremental
  uplevel #0 $edits
  legalize_changed_cells
  set touched [clear_changed_wires]
  global_route -end_incremental
  route_changes
  extract_corners $::eco_dir/5_route
  return $touched
}

# TIMING OF EVERY MODE AND CORNER
# Each mode and corner is timed in a session of its own on the round's
# database and extraction. Returns what misses the margins: the listed hold
# ends, whether slew is over the limit less its margin anywhere, and the
# functional setup slack at SS where it is under the margin.
proc time_every_mode {round} {
  write_db $::eco_dir/5_route.odb
  set ::eco_figures [dict create]
  set lists {}
  set slew 0
  foreach mode $::eco_modes {
    foreach corner $::eco_corners {
      set name ${mode}_$corner
      set result $::eco_dir/timing_eco_$name.txt
      set parasitics $::eco_dir/5_route_[expr {$corner eq "typical" ? "slow" : $corner}].spef
      set ::env(TIMING_MODE) $mode
      set ::env(TIMING_CORNER) $corner
      set ::env(TIMING_DB) $::eco_dir/5_route.odb
      set ::env(TIMING_SPEF) $parasitics
      set ::env(TIMING_RESULT) $result
      set log $::build_dir/logs/${::eco_name}_timing_${round}_$name.log
      if {[catch {exec {*}$::env(TIMING_SESSION) $::flow_dir/lib/eco_scan.tcl > $log 2>@1}]} {
        error "the timing of $mode at $corner failed, see $log"
      }
      set fp [open $result]
      set figures [lrange [gets $fp] 1 end]
      close $fp
      dict set ::eco_figures $mode $corner $figures
      lappend lists $result
      lassign $figures setup hold pins worst limit
      if {$pins > 0 || $worst > $limit * (1.0 - $::eco_slew_margin / 100.0)} {
        set slew 1
      }
    }
  }
  if {$::eco_undriven_sdc_dir ne ""} {
    foreach mode $::eco_modes {
      foreach corner $::eco_undriven_corners {
        set name ${mode}_${corner}_undriven
        set result $::eco_dir/timing_eco_$name.txt
        set ::env(TIMING_MODE) $mode
        set ::env(TIMING_CORNER) $corner
        set ::env(TIMING_DB) $::eco_dir/5_route.odb
        set ::env(TIMING_SPEF) $::eco_dir/5_route_$corner.spef
        set ::env(TIMING_RESULT) $result
        set ::env(TIMING_SDC_DIR) $::eco_undriven_sdc_dir
        set log $::build_dir/logs/${::eco_name}_timing_${round}_$name.log
        set failed [catch {exec {*}$::env(TIMING_SESSION) $::flow_dir/lib/eco_scan.tcl > $log 2>@1}]
        unset ::env(TIMING_SDC_DIR)
        if {$failed} {
          error "the timing of $mode at $corner without port drivers failed, see $log"
        }
        lappend lists $result
      }
    }
  }
  set setup [lindex [dict get $::eco_figures func slow] 0]
  return [dict create hold_ends [listed_hold_ends $lists] slew $slew \
    setup [expr {$setup < $::eco_setup_margin ? $setup : ""}]]
}

# Worst slack and slew of every mode and corner, into the log and a report.
proc report_mode_table {round path} {
  set lines [list [format "%-8s %-8s %10s %10s %14s %10s" mode corner "setup ps" "hold ps" "slew ps" "slew pins"]]
  dict for {mode corners} $::eco_figures {
    dict for {corner figures} $corners {
      lassign $figures setup hold pins worst limit
      lappend lines [format "%-8s %-8s %10.1f %10.1f %14s %10d" $mode $corner $setup $hold \
        [format "%.1f of %.0f" $worst $limit] $pins]
    }
  }
  set table [open $path w]
  foreach line $lines {
    puts $table $line
    puts "ECO TIMING $round $line"
  }
  close $table
}

# FIRST ROUND
eco_round $eco_first_edits
report_stage_slack eco_edits $eco_dir/reports/eco_edits_summary.rpt

# FURTHER ROUNDS
for {set round 1} {1} {incr round} {
  set misses [time_every_mode $round]
  report_mode_table $round $eco_dir/reports/eco_timing.rpt
  set hold_count [dict size [dict get $misses hold_ends]]
  set slew_state [expr {[dict get $misses slew] ? "over" : "within"}]
  set setup_state [expr {[dict get $misses setup] eq "" ? "within" : "under"}]
  puts "ECO after round $round: $hold_count hold ends within $eco_hold_margin ps, slew $slew_state its margin,\
    functional setup $setup_state its margin"
  if {!$hold_count && ![dict get $misses slew] && [dict get $misses setup] eq ""} {
    break
  }
  if {$round > $eco_mend_rounds} {
    puts "ECO the last round leaves misses"
    break
  }
  if {![eco_round [list $eco_mend $misses]]} {
    puts "ECO the misses left take no edit"
    break
  }
}

write_db $eco_dir/5_route.odb
write_def $eco_dir/5_route.def
puts "STAGE eco saved"

with_free_case_ports {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/eco_slew.rpt
}
report_stage_slack eco $eco_dir/reports/eco_summary.rpt
