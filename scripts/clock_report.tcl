if {[info commands open_built_stage] eq ""} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib backend.tcl]
}
if {[info commands clock_arrival] eq ""} {
  source $flow_dir/$design/clock.tcl
}

# Clock and midway arrival of a rising clock at a pin, in ps.
proc clock_and_arrival {pin corner} {
  set found [tool_clock_arrival $pin $corner]
  if {![llength $found]} {
    return ""
  }
  lassign $found clock early late
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Register clock pins as the tree's sinks: macros and clock gates are left out.
proc tree_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Cells of the registers that a port reaches, or that reach a port.
proc port_register_cells {patterns} {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    lappend inputs {*}[get_ports -quiet -filter "direction == input" $pattern]
    lappend outputs {*}[get_ports -quiet -filter "direction == output" $pattern]
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
  }
  return [lsort -unique [lmap cell $cells {get_full_name $cell}]]
}

# The cell behind a pin, through any buffers on the way, and how many of
# those buffers hold repair put in.
proc source_through_buffers {iterm} {
  set hold_buffers 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $hold_buffers]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $hold_buffers]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      return [list $inst $hold_buffers]
    }
    if {[string match *hold* [$inst getName]]} {
      incr hold_buffers
    }
    set iterm [$inst findITerm A]
  }
}

proc clock_gate_name {inst} {
  lassign [source_through_buffers [$inst findITerm CLK]] gate
  return [expr {$gate eq "" ? "" : [$gate getName]}]
}

proc write_clock_report {path} {
  set report [open $path w]
  set failures 0
  set corners [lmap scene [sta::scenes] {$scene name}]
  set sinks [tree_sinks]
  set at_ports [port_register_cells $::port_register_ports]
  array set period {}
  foreach clock [all_clocks] {
    set period([get_name $clock]) [get_property $clock period]
  }

  # TREE
  puts $report "Clock tree sinks: registers, without clock gates and macros"
  puts $report [format "%-10s %-6s %8s %9s %9s %9s %8s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
  foreach corner $corners {
    array unset arrival
    foreach pin $sinks {
      set found [clock_and_arrival $pin $corner]
      if {$found ne ""} {
        lappend arrival([lindex $found 0]) [list [get_full_name $pin] [lindex $found 1]]
      }
    }
    foreach clock [lsort [array names arrival]] {
      set times [lmap entry $arrival($clock) {lindex $entry 1}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set mean_of($clock,$corner) $mean
      puts $report [format "%-10s %-6s %8d %9.1f %9.1f %9.1f %8.1f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
      foreach entry $arrival($clock) {
        lassign $entry name time
        set sink_time($name,$corner) $time
        if {[lsearch -exact -sorted $at_ports [file dirname $name]] >= 0} {
          set offset [expr {abs($time - $mean)}]
          if {![info exists port_worst($clock,$corner)] || $offset > [lindex $port_worst($clock,$corner) 0]} {
            set port_worst($clock,$corner) [list $offset $name]
          }
          incr port_count($clock,$corner)
        }
      }
    }
  }

  # SCAN HOPS
  # A hop from one flop's output to the next flop's scan input is timed for
  # hold. Within one clock gate the two clock paths share nearly all their
  # cells, so the derates cancel, and between gates they do not.
  set hops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
      continue
    }
    lassign [source_through_buffers $scan_input] launch hold_buffers
    if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
      continue
    }
    set kind [expr {[clock_gate_name $launch] eq [clock_gate_name $inst] ? "within a gate" : "between gates"}]
    set launch_pin "[string map {\\ {}} [$launch getName]]/CLK"
    set capture_pin "[string map {\\ {}} [$inst getName]]/CLK"
    dict update hops $kind entry {
      dict incr entry count
      dict incr entry buffers $hold_buffers
      foreach corner $corners {
        if {![info exists sink_time($launch_pin,$corner)] || ![info exists sink_time($capture_pin,$corner)]} {
          continue
        }
        set late [expr {$sink_time($capture_pin,$corner) - $sink_time($launch_pin,$corner)}]
        if {![dict exists $entry $corner] || $late > [dict get $entry $corner]} {
          dict set entry $corner $late
        }
      }
    }
  }
  puts $report ""
  puts $report "Scan hops: largest capture clock arrival after the launch's, and the hold buffers on the hops"
  puts $report [format "%-14s %8s %9s %9s %13s" hops count "SS ps" "FF ps" "hold buffers"]
  dict for {kind entry} $hops {
    set late {}
    foreach corner {slow fast} {
      lappend late [expr {[dict exists $entry $corner] ? [format %.1f [dict get $entry $corner]] : "-"}]
    }
    puts $report [format "%-14s %8d %9s %9s %13d" $kind [dict get $entry count] {*}$late [dict get $entry buffers]]
  }

  # PORT REGISTERS
  # A port register may lie 5% of the period or 30 ps from the mean,
  # whichever is less.
  puts $report ""
  puts $report "Port registers against the mean arrival"
  puts $report [format "%-10s %-6s %8s %10s %9s  %-6s %s" clock corner registers "offset ps" "limit ps" result register]
  foreach key [lsort [array names port_worst]] {
    lassign [split $key ,] clock corner
    lassign $port_worst($key) offset name
    set limit [expr {min(0.05 * $period($clock), 30.0)}]
    set result [expr {$offset <= $limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    puts $report [format "%-10s %-6s %8d %10.1f %9.1f  %-6s %s" $clock $corner $port_count($key) $offset $limit $result $name]
  }

  # MACROS
  puts $report ""
  puts $report [format "Macro clock lead over the macro's registers: at least %.0f ps at FF, about %.0f to %.0f ps at SS" \
    $::macro_lead_fast {*}$::macro_lead_slow]
  puts $report [format "%-36s %9s %9s %9s  %s" macro registers "SS ps" "FF ps" result]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set registers [macro_registers $inst]
    foreach pin_name $::macro_clock_pins {
      set clock_pin [get_pins "[string map {\\ {}} $name]/$pin_name"]
      set lead {}
      foreach corner {slow fast} {
        set macro_time [clock_arrival $clock_pin $corner]
        set register_time [mean_arrival $registers $corner]
        if {$macro_time eq "" || $register_time eq ""} {
          lappend lead ""
        } else {
          lappend lead [expr {$register_time - $macro_time}]
        }
      }
      lassign $lead slow fast
      if {$slow eq "" || $fast eq ""} {
        set result "FAIL (unclocked)"
        incr failures
        puts $report [format "%-36s %9d %9s %9s  %s" $name/$pin_name [llength $registers] $slow $fast $result]
        continue
      }
      set result [expr {$fast >= $::macro_lead_fast ? "pass" : "FAIL"}]
      if {$result eq "FAIL"} {
        incr failures
      } elseif {$slow < [lindex $::macro_lead_slow 0] || $slow > [lindex $::macro_lead_slow 1]} {
        set result "pass, SS outside the window"
      }
      puts $report [format "%-36s %9d %9.1f %9.1f  %s" $name/$pin_name [llength $registers] $slow $fast $result]
    }
  }

  puts $report ""
  puts $report [expr {$failures ? "CLOCK REPORT FAIL: $failures item(s)" : "CLOCK REPORT PASS"}]
  close $report
  puts "CLOCK REPORT $path: [expr {$failures ? "FAIL, $failures item(s)" : "PASS"}]"
  return $failures
}

# Run alone on a saved stage: CLOCK_REPORT_DB names the database and
# CLOCK_REPORT the report. Routed stages are extracted, others estimated.
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  open_built_stage $::env(CLOCK_REPORT_DB)
  if {[info exists ::env(CLOCK_REPORT_EXTRACT)] && $::env(CLOCK_REPORT_EXTRACT)} {
    extract_corners [file rootname $::env(CLOCK_REPORT)]
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  if {[write_clock_report $::env(CLOCK_REPORT)]} {
    exit 1
  }
}
