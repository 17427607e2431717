source [file join [file dirname [info script]] backend.tcl]

open_built_stage $build_dir/4_cts.odb
source $flow_dir/$design/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before any wires, they
# pick it on an unloaded tree, and repair pads port paths for hold against
# that reference. So they are read again on the global routes, as sign-off
# reads them after its parasitics.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage_slack 5_global_route $build_dir/reports/5_global_route_summary.rpt

# DECOUPLING CELLS
place_decap_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# CLOCK DETOURS
# A ruled clock net that took a long detour loses the rule and is routed
# again. Reconnecting a load marks the net for the incremental global route.
set detours [clock_detours]
if {[llength $detours]} {
  global_route -start_incremental
  foreach net $detours {
    $net setNonDefaultRule NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  puts "CLOCK DETOURS [llength $detours] nets routed again without the rule, [llength [clock_detours]] detours left"
}

# ANTENNAS
# The router cures what it can. What is left gets bridges and another route.
if {[check_antennas -report_file $build_dir/reports/5_route_antennas.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
}

# FILL
# Every gap that the decap cells left is filled, taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 5_route

# TIMING ON EXTRACTED WIRES
extract_corners $build_dir/5_route
set report $build_dir/reports/5_route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_stage_slack 5_route $build_dir/reports/5_route_summary.rpt
