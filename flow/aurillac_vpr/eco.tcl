# ROUND SETTINGS
set eco_setup_margin 15.0         ;# ps; sign-off timed a port path 3 ps worse than the flow on extracted wires
set eco_hold_margin 10.0          ;# ps, as after the tree
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_delay_cell_ff 12.0        ;# ps, least delay of one such cell at FF
set eco_route_rounds 4            ;# calls of the router at most
set eco_test_setup_margin 100.0   ;# ps of functional setup slack kept where a test-mode end is padded

# Sign-off's extraction read up to 0.6 ns of slew on nets that the flow's own
# timed under the 0.32 ns limit, so slew is mended with a margin.
set eco_slew_margin 30            ;# percent
set eco_slew_rounds 2             ;# rounds on the extracted wires at most

# The functional constraints hold scan_en low, so the slew of its buffer tree
# to every scan flop is seen only with the port free.
set eco_free_case_ports {scan_en 0}

# Ends that miss hold in a test mode, from that mode's own timing at each
# corner.
set eco_scan_misses [glob -nocomplain $build_dir/eco/scan_hold_*.txt]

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

# Delay cells in front of each end that misses hold in a test mode, enough
# for the hold margin at their least delay. A scan input is never timed in
# the functional mode. Any other end takes them only where its functional
# setup slack at SS covers twice their delay and the setup margin, because a
# cell is about twice as slow there as at FF.
proc pad_test_mode_misses {} {
  set worst [dict create]
  foreach path $::eco_scan_misses {
    set fp [open $path]
    foreach line [split [read $fp] "\n"] {
      if {[llength $line] != 2} {
        continue
      }
      lassign $line pin slack
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    close $fp
  }
  set pads 0
  set padded 0
  dict for {pin slack} $worst {
    set count [expr {int(ceil(($::eco_hold_margin - $slack) / $::eco_delay_cell_ff))}]
    if {![string match */SI $pin]} {
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup eq "" || $setup < 2.0 * $count * $::eco_delay_cell_ff + $::eco_test_setup_margin} {
        puts "ECO $pin misses hold by $slack ps in a test mode, and its setup slack of $setup ps leaves no room"
        continue
      }
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $::eco_delay_cell -load_pins [get_pins $pin] \
        -buffer_name test_hold_eco -net_name test_hold_eco_net
      incr pads
    }
    incr padded
  }
  puts "ECO $pads delay cells in front of $padded of [dict size $worst] ends that miss hold in a test mode"
}

# EDITS OF THIS ROUND
# The frozen design takes incremental repair at both corners. Repair can
# leave a few hold endpoints in every round, so each one left gets a delay
# cell in front of its pin.
proc apply_eco_edits {} {
  pad_test_mode_misses

  # Every port that switches meets a buffer of its own, and the slews that
  # the routed wires brought are mended before timing repair.
  buffer_ports -inputs -outputs
  with_free_case_ports {
    repair_design -slew_margin $::eco_slew_margin {*}[tool_repair_design_options]
  }
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin
  foreach pin [hold_misses] {
    insert_buffer -buffer_cell $::eco_delay_cell -load_pins [get_pins $pin] \
      -buffer_name hold_eco -net_name hold_eco_net
  }

  # Timing repair can size a driver down under a long wire, so slew and load
  # are mended once more at the end, and the buffers of that mending can
  # cost setup on a long port path, which a last setup repair takes back.
  with_free_case_ports {
    repair_design -slew_margin $::eco_slew_margin {*}[tool_repair_design_options]
  }
  repair_timing -setup -setup_margin $::eco_setup_margin
}
