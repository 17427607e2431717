source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib backend.tcl]

# WAKEUP PATHS OF ONE LAYOUT AT SS
# The all-lane wakeup must close in one cycle. Its term gathers cand_valid
# with the completion, arrival and spacing terms in one gate, which is found
# as the functional load of cand_valid. The report gives the worst setup
# slack through that gate and into cand_valid, which carries the serial
# term, in the functional mode at SS on the layout's extracted wires, as
# sign-off times them. It measures and judges nothing.
set layout $::env(WAKE_LAYOUT)
set report $::env(WAKE_REPORT)
read_corner_libraries {slow}
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_supply_layer_rc
read_spef $::env(WAKE_SPEF)

set candidate [get_cells {u_scheduler.cand_valid*}]
set wake_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $candidate -filter "direction == output"]]] {
  if {[get_property $pin direction] eq "input" && ![string match */SI [get_full_name $pin]]} {
    lappend wake_pins $pin
  }
}
if {[llength $wake_pins] != 1} {
  error "cand_valid has [llength $wake_pins] functional loads, where the wakeup term is one gate"
}
set wake_gate [get_cells -of_objects [lindex $wake_pins 0]]
set wake_out [get_pins -of_objects $wake_gate -filter "direction == output"]

proc worst_slack {args} {
  with_output_to_variable text [list report_checks -path_delay max {*}$args -format slack_only]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path for report_checks $args"
  }
  return $worst
}

set through_term [worst_slack -through $wake_out]
set into_candidate [worst_slack -to [get_pins -of_objects $candidate -filter "name == D"]]
set fp [open $report w]
puts $fp "layout $layout"
puts $fp [format "WAKE term %s setup slack at SS %.1f ps" [get_full_name $wake_out] $through_term]
puts $fp [format "WAKE cand_valid/D setup slack at SS %.1f ps" $into_candidate]
close $fp
report_checks -path_delay max -through $wake_out -digits 1 >> $report
report_checks -path_delay max -to [get_pins -of_objects $candidate -filter "name == D"] -digits 1 >> $report
puts [format "WAKE %s: term %.1f ps, cand_valid/D %.1f ps" $layout $through_term $into_candidate]
