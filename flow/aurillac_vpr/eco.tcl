# ROUND SETTINGS
set eco_setup_margin 0.0          ;# ps
set eco_hold_margin 10.0          ;# ps, as after the tree
set eco_delay_cell BUFx2_ASAP7_75t_R

# Hold endpoints that repair leaves behind at either corner, from the
# timer's endpoint report.
proc hold_misses {} {
  set pins {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_checks -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 1000 -endpoint_path_count 1 -format end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# EDITS OF THIS ROUND
# The frozen design takes incremental repair at both corners. Repair can
# leave a few hold endpoints in every round, so each one left gets a delay
# cell in front of its pin.
proc apply_eco_edits {} {
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin
  foreach pin [hold_misses] {
    insert_buffer -buffer_cell $::eco_delay_cell -load_pins [get_pins $pin] \
      -buffer_name hold_eco -net_name hold_eco_net
  }
}
