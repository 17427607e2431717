source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]
set_thread_count [expr {min($thread_count, 4)}]

# LAYOUT
# The routed database by default, with its slow-corner parasitics. Another
# stage or a DEF can be given, and its wires are then estimated from
# placement unless parasitics are given too.
if {[info exists ::env(SHIFT_IR_LAYOUT)]} {
  set layout $::env(SHIFT_IR_LAYOUT)
  set parasitics [expr {[info exists ::env(SHIFT_IR_SPEF)] ? $::env(SHIFT_IR_SPEF) : ""}]
} else {
  set layout $build_dir/final.odb
  set parasitics $build_dir/final_slow.spef
}
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set report_dir [expr {[info exists ::env(SHIFT_IR_REPORTS)] ? $::env(SHIFT_IR_REPORTS) : "$build_dir/reports/shift_ir"}]
file mkdir $report_dir

read_libraries
if {[file extension $layout] eq ".def"} {
  read_layouts
  read_def $layout
} else {
  read_db $layout
}
read_constraints $shift_sdc
set_supply_layer_rc
if {$parasitics ne ""} {
  read_spef $parasitics
  set wires "extracted ([file tail $parasitics])"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, inverters and
# lockup latches to the next flop's scan input, and on from that flop's
# output, until it reaches its own scan output. Only the flops met on the way
# shift. Unused spare scan flops have their inputs tied and stay out.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc scan_successors {net lockup_family} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match $lockup_family* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set scan_ports [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]
if {[llength $scan_ports] != $scan_chains} {
  error "$layout has [llength $scan_ports] scan inputs, not $scan_chains"
}

# Repair may resize the lockup latch or change its flavor, so only its
# function is matched.
set lockup_family [regsub {x[0-9].*$} $lockup_master x]
set chain_flops {}
set chain_lengths {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last "scan_in\[$chain\]"
  set port [$block findBTerm $last]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$layout has no net on $last"
  }
  set net [$port getNet]
  set length 0
  while {true} {
    set found [scan_successors $net $lockup_family]
    if {[llength $found] == 0} {
      error "chain $chain ends after $last"
    }
    if {[llength $found] > 1} {
      error "chain $chain forks after $last into [join [lmap item $found {lindex $item 1}] {, }]"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain leaves on $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      error "chain $chain runs into $name a second time"
    }
    dict set visited $name $chain
    if {$kind eq "flop"} {
      lappend chain_flops [sta::db_inst_to_sta $object]
      incr length
    }
    set net [output_net $object]
    if {$net eq ""} {
      error "chain $chain ends at the output of $name"
    }
    set last $name
  }
  if {$length == 0} {
    error "chain $chain holds no scan flop"
  }
  lappend chain_lengths $length
}
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set left_out [expr {[llength $scan_flops] - [llength $chain_flops]}]

# SHIFT ACTIVITY
# Every chain flop and scan input toggles on half of its group's shift edges,
# and a group shifts once in four test clock periods. The functional logic
# behind the flops takes its activity by propagation, and the group clocks
# take a quarter of the test clock from the shift constraints. The other
# inputs are held.
set chain_toggle 0.5
set activity [expr {$chain_toggle / $scan_groups}]
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity $activity -clock clk
set scan_outputs [get_pins -of_objects $chain_flops -filter "direction == output"]
set_power_activity -pins $scan_outputs -activity $activity -clock clk

# POWER
# The macros' clock gates stay closed in shift, which the power analysis
# does not see, so each macro takes its leakage alone. The scan shift
# simulation checks that their clocks stay low.
report_power > $report_dir/shift_power.rpt
set fp [open $report_dir/shift_power.rpt]
set power_report [read $fp]
close $fp
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power]} {
  error "no total in the power report"
}
set number {[0-9][-+0-9.eE]*}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  with_output_to_variable text {report_power -instances [get_cells [$inst getName]] -digits 6}
  if {![regexp -line "^ *($number) +($number) +($number) +($number) " $text -> internal switching leakage total]} {
    error "no power for macro [$inst getName]"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $leakage
  set total_power [expr {$total_power - $total + $leakage}]
}

# IR DROP
# The bump map and pad footprints are those of the functional estimate. A
# file of x,y,net rows in um can stand in for the bump map.
set sites {}
if {[info exists ::env(SHIFT_IR_BUMPS)]} {
  set fp [open $::env(SHIFT_IR_BUMPS)]
  foreach line [split [read $fp] "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*,\s*(VDD|VSS)\s*$} $line -> x y net]} {
      lappend sites [list $x $y $net]
    } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      error "unreadable bump line: $line"
    }
  }
  close $fp
} else {
  set sites [bump_sites]
}
set shift_ir_limit_pct 3.0
set summary [open $report_dir/shift_ir.rpt w]
set heading [format "shift at %.0f%% chain toggle, wires %s, slow corner libraries at %.2f V" \
  [expr {100 * $chain_toggle}] $wires $supply_voltage]
set chain_line [format "%d chains hold %d scan flops (%d to %d a chain), %d scan flops off the chains left out" \
  $scan_chains [llength $chain_flops] [tcl::mathfunc::min {*}$chain_lengths] [tcl::mathfunc::max {*}$chain_lengths] $left_out]
set power_line [format "power %.2f mW" [expr {$total_power * 1e3}]]
foreach line [list $heading $chain_line $power_line] {
  puts $summary $line
  puts "SHIFT IR $line"
}
set worst_pct 0.0
foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $report_dir/${net}_bumps.csv
  set fp [open $sources w]
  set count 0
  foreach site $sites {
    lassign $site x y bump_net
    if {$bump_net eq $net} {
      puts $fp [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad $volts]
      incr count
    }
  }
  close $fp
  if {$count == 0} {
    error "no $net bump"
  }
  set voltages $report_dir/${net}_voltage.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  set worst 0.0
  set fp [open $voltages]
  gets $fp
  while {[gets $fp line] >= 0} {
    set drop [expr {abs($volts - [lindex [split $line ,] 5])}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $fp
  set pct [expr {100.0 * $worst / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set line [format "IR drop %s: %.1f mV, %.2f %% of %.2f V (limit %.1f %%)" \
    $net [expr {$worst * 1e3}] $pct $supply_voltage $shift_ir_limit_pct]
  puts $summary $line
  puts "SHIFT IR $line"
}
close $summary

if {$worst_pct > $shift_ir_limit_pct} {
  puts "SHIFT IR FAIL"
  exit 1
}
puts "SHIFT IR PASS"
