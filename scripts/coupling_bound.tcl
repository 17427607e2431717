source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib backend.tcl]
set_thread_count [expr {min($thread_count, 4)}]

# LAYOUT AND MODE
# The routed database after the ECO round and its extracted parasitics, which
# keep the coupling capacitance between nets, timed in one mode at both corners.
set layout [expr {[info exists ::env(COUPLING_LAYOUT)] ? $::env(COUPLING_LAYOUT) : "$build_dir/eco/final.odb"}]
set parasitics [expr {[info exists ::env(COUPLING_SPEF)] ? $::env(COUPLING_SPEF) : "$build_dir/eco/final_slow.spef"}]
set sdc [expr {[info exists ::env(COUPLING_SDC)] ? $::env(COUPLING_SDC) : $::env(FUNC_SDC)}]
set mode [file rootname [file tail $sdc]]
set report_dir [expr {[info exists ::env(COUPLING_REPORTS)] ? $::env(COUPLING_REPORTS) : "$build_dir/reports/coupling"}]
file mkdir $report_dir

read_corner_libraries {slow fast}
read_db $layout

proc worst_slacks {} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  return [list [lindex $setup end] [lindex $hold end]]
}

# AS EXTRACTED
# Every coupling capacitance is taken to ground once, as sign-off times it.
# The parasitics come first, because the SDC picks the reference register of
# the port budgets from the clock arrivals.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
lassign [worst_slacks] setup_extracted hold_extracted
report_checks -path_delay max -format end -group_path_count 5 > $report_dir/${mode}_setup_extracted.rpt

# MILLER BOUNDS
# A neighbour that switches against a net doubles its coupling capacitance, and
# one that switches with it removes it. By default late paths take every
# coupling at twice its value and early paths at none, which bounds the delay
# change that crosstalk can cause, whatever the timing windows of the
# neighbours. Smaller factors show how much of that the margins absorb.
set late_factor [expr {[info exists ::env(COUPLING_LATE_FACTOR)] ? $::env(COUPLING_LATE_FACTOR) : 2.0}]
set early_factor [expr {[info exists ::env(COUPLING_EARLY_FACTOR)] ? $::env(COUPLING_EARLY_FACTOR) : 0.0}]
read_spef -max -coupling_reduction_factor $late_factor $parasitics
read_spef -min -coupling_reduction_factor $early_factor $parasitics
lassign [worst_slacks] setup_bound hold_bound
report_checks -path_delay max -format end -group_path_count 5 > $report_dir/${mode}_setup_bound.rpt
report_checks -path_delay min -format end -group_path_count 5 > $report_dir/${mode}_hold_bound.rpt

set lines [list \
  [format "%s setup WNS %s ps as extracted, %s ps with coupling x%.1f" $mode $setup_extracted $setup_bound $late_factor] \
  [format "%s hold WNS %s ps as extracted, %s ps with coupling x%.1f" $mode $hold_extracted $hold_bound $early_factor]]
set summary [open $report_dir/${mode}_coupling.rpt w]
foreach line $lines {
  puts $summary $line
  puts "COUPLING $line"
}
close $summary

if {$setup_bound < 0 || $hold_bound < 0} {
  puts "COUPLING BOUND NOT MET"
  exit 1
}
puts "COUPLING BOUND MET"
