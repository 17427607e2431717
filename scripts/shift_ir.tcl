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

# SHIFT ACTIVITY
# Every scan flop and scan input toggles on half of its group's shift edges,
# and a group shifts once in four test clock periods. The functional logic
# behind the flops takes its activity by propagation, and the group clocks
# take a quarter of the test clock from the shift constraints. The other
# inputs are held.
set chain_toggle 0.5
set activity [expr {$chain_toggle / $scan_groups}]
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity $activity -clock clk
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] == 0} {
  error "no scan flops in $layout"
}
set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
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
set heading [format "shift at %.0f%% chain toggle, %d scan flops, wires %s, slow corner libraries at %.2f V" \
  [expr {100 * $chain_toggle}] [llength $scan_flops] $wires $supply_voltage]
set power_line [format "power %.2f mW" [expr {$total_power * 1e3}]]
puts $summary $heading
puts $summary $power_line
puts "SHIFT IR $heading"
puts "SHIFT IR $power_line"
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
