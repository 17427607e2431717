source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/$design/eco.tcl

# TIMING OF ONE MODE AT ONE CORNER
# Each mode and corner is timed in a session that holds only that corner, on
# a routed database and its extracted wires, as sign-off times them. The other
# stages time the functional mode alone, with both corners loaded, where the
# port budgets take a reference register that suits both corners. The ends
# within the margins are listed with their slack in ps for the ECO round.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set result $::env(TIMING_RESULT)
set report_dir [file dirname $result]/reports
file mkdir $report_dir

# The kit has one set of extraction rules, so the typical corner reads the
# same parasitics as the other two.
dict set corner_libs typical [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
read_corner_libraries [list $corner]
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(TIMING_SDC_DIR)] ? $::env(TIMING_SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
set_supply_layer_rc
read_spef -corner $corner $::env(TIMING_SPEF)

# ENDS WITHIN THE MARGINS
proc ends_within {side margin} {
  with_output_to_variable text [list report_checks -path_delay $side -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend ends $pin $slack
    }
  }
  return $ends
}

set setup_ends [ends_within max $eco_setup_margin]
set hold_ends [ends_within min $eco_hold_margin]
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set name [file rootname [file tail $result]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${name}_hold.rpt

# SLEW AND LOAD
# Counted with the case ports free, because the nets behind them switch in
# another mode and sign-off reads their slew in every mode.
dict for {port value} $eco_free_case_ports {
  unset_case_analysis [get_ports $port]
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set slew_pins [regexp -all {\(VIOLATED\)} $text]
set report [open $report_dir/${name}_slew.rpt w]
puts $report $text
close $report
with_output_to_variable text {report_check_types -max_slew}
set slew_worst {0 0 none}
if {[regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $text -> pin limit slew]} {
  set slew_worst [list $slew $limit $pin]
}

set list [open $result w]
puts $list [list figures $setup_worst $hold_worst $slew_pins {*}$slew_worst]
foreach {side ends} [list setup $setup_ends hold $hold_ends] {
  foreach {pin slack} $ends {
    puts $list [list $side $pin $slack]
  }
}
close $list
puts [format "TIMING %s %s: setup %.1f ps (%d ends within %.0f ps), hold %.1f ps (%d ends within %.0f ps), slew %.1f of %.1f ps at %s, %d pins over" \
  $mode $corner $setup_worst [expr {[llength $setup_ends] / 2}] $eco_setup_margin \
  $hold_worst [expr {[llength $hold_ends] / 2}] $eco_hold_margin {*}$slew_worst $slew_pins]
