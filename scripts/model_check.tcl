source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib backend.tcl]

set view_dir $::env(MODEL_CHECK_VIEWS)
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set output [open $::env(MODEL_CHECK_RESULT) w]

# BLOCK OR MODEL
# The block is timed from its routed database and parasitics under the
# model's own constraints. The model is timed in a wrapper whose ports take
# the same budgets, counted from the clock port instead of a register.
if {$::env(MODEL_CHECK_SIDE) eq "block"} {
  read_corner_libraries [list $corner]
  read_db $view_dir/final.odb
  read_spef $view_dir/final_${corner}.spef
  read_sdc $view_dir/final_${mode}_${corner}_model.sdc
  set_propagated_clock [all_clocks]

  # Clock latency of each reference register, from its clock's edge at the
  # source, early and late.
  foreach {clock pin} $::env(MODEL_CHECK_REFERENCES) {
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    lassign [tool_clock_arrival $pin $corner] found early late
    if {$found ne $clock} {
      error "no rising $clock at $pin"
    }
    puts $output "latency\t$clock\t$pin\t[expr {$early - $edge}]\t[expr {$late - $edge}]"
  }
} else {
  read_liberty $view_dir/final_${mode}_${corner}.lib
  read_verilog $::env(MODEL_CHECK_WRAPPER)
  link_design ${design}_wrapper
  read_sdc $::env(MODEL_CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# WORST SLACK AT EACH PORT
foreach port $::env(MODEL_CHECK_PORTS) {
  set direction [get_property [get_ports $port] direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {setup hold} path_delay {max min} {
    with_output_to_variable text [list report_checks $through [get_ports $port] -path_delay $path_delay -digits 3]
    set slack none
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts $output "slack\t$port\t$check\t$slack"
  }
}

# REGISTER INPUT HOLD
# Every register port input of the block, timed as the ports above with no
# driver at the port. Synthesis leaves the unused write data bits without a
# load, and these have no path to hold.
if {$::env(MODEL_CHECK_SIDE) eq "block"} {
  foreach port $::env(MODEL_CHECK_REGISTER_INPUTS) {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      puts $output "register\t$port\tunloaded"
      continue
    }
    with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay min -digits 3]
    set slack none
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts $output "register\t$port\t$slack"
  }
}
close $output
