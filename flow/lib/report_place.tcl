source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
read_constraints $::env(FUNC_SDC)
set_supply_layer_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set summary [open $build_dir/reports/3_place_summary.rpt w]

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cell_count $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# TIMING
set report $build_dir/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner, ideal clocks)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps (slow corner, ideal clocks)" [sta::worst_slack -min]]
set scan_enable_pins 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst scan_group] ne "NULL"} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne "NULL"} {
      incr scan_enable_pins
    }
  }
}
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts $summary "scan flops $scan_flops, $scan_enable_pins with scan enable connected, $scan_enable_loads loads on the scan_en port"

# POWER
# Inputs switch at the default activity, and the macros take their planning
# figures, because the kit's macro views carry no usable power.
set_power_activity -input -activity $default_activity
report_power > $build_dir/reports/3_place_power.rpt
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_power [expr {$macro_power + $power}]
  }
}
set fp [open $build_dir/reports/3_place_power.rpt]
set power_report [read $fp]
close $fp
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> library_macro_power
set cell_power [expr {$total_power - $library_macro_power}]
puts $summary [format "power %.2f mW: cells %.2f mW at input activity %.2f, macros %.2f mW" \
  [expr {($cell_power + $macro_power) * 1e3}] [expr {$cell_power * 1e3}] $default_activity [expr {$macro_power * 1e3}]]

# IR DROP
# Bumps feed the M9 straps through their pad footprints. A shift of the bump
# array by half a pitch shows how much the result owes to its alignment.
set fp [open $build_dir/reports/bumps.csv w]
puts $fp "x_um,y_um,net"
foreach site [bump_sites] {
  puts $fp [format "%.3f,%.3f,%s" {*}$site]
}
close $fp
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {case shift} [list aligned 0.0 shifted [expr {$bump_pitch / 2.0}]] {
  foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
    set sources $build_dir/reports/${net}_${case}_bumps.csv
    set fp [open $sources w]
    foreach site [bump_sites $shift 0.0] {
      lassign $site x y bump_net
      if {$bump_net eq $net} {
        puts $fp [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad $volts]
      }
    }
    close $fp
    set voltages $build_dir/reports/${net}_${case}_voltage.csv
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
    puts $summary [format "IR drop %s %s bumps: %.1f mV, %.2f %% of %.2f V (limit %.1f %%)" \
      $net $case [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_voltage}] $supply_voltage $ir_limit_pct]
  }
}
close $summary
