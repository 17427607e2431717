# ROUND SETTINGS
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_delay_cell_ff 12.0        ;# ps, least delay of one such cell at FF

# The kit's delay cells with the least delay of each at FF, in ps, from the
# FF Liberty at its smallest slew and load.
set eco_delay_cells {
  {HB1xp67_ASAP7_75t_R 11.5}
  {HB2xp67_ASAP7_75t_R 18.0}
  {HB3xp67_ASAP7_75t_R 25.5}
  {HB4xp67_ASAP7_75t_R 33.5}
}
set eco_route_rounds 4            ;# calls of the router at most
set eco_test_setup_margin 100.0   ;# ps of functional setup slack kept where an end is padded

# MARGINS
# Each margin is what the flow's timing of a mode and corner on its own
# extracted wires needs so that sign-off's timing of the same layout passes,
# as measured end by end on two layouts (run 13).

# No setup end within 40 ps of zero read more than 0.2 ps better in the flow
# than at sign-off, and the worst figures at SS differed by at most 1.7 ps.
set eco_setup_margin 2.0          ;# ps

# The round gives setup slack at SS to power down to 25 ps, and its last
# setup repair aims at 20 ps, release 1.3's worst (+17.6 ps) and the margin
# above, so that no path ends worse than release 1.3's worst for power.
set recover_setup_margin 25.0     ;# ps
set eco_final_setup_margin 20.0   ;# ps

# Hold ends within 20 ps of zero read at most 3.0 ps better in the flow. The
# other 6 ps are kept for flat timing at the top, which reads hold inside a
# block some ps worse than the block alone.
set eco_hold_margin 9.0           ;# ps

# The register and issue inputs must also meet hold with no driver at the
# port, as the chip may drive them straight from a register. Each mode is
# timed so at SS and FF too, with constraints whose drivers leave those
# ports out, and the ends it finds are padded as the test modes' are.
set eco_undriven_corners {slow fast}
set eco_undriven_sdc_dir [expr {[info exists ::env(UNDRIVEN_SDC_DIR)] ? $::env(UNDRIVEN_SDC_DIR) : ""}]

# The flow read the worst slew of each corner 1.8 to 4.7% above sign-off,
# so slew repair aims at the limit itself.
set eco_slew_margin 0             ;# percent

# A later round's repair reads the rerouted nets on its own estimate, which
# saw 3 of the 5 pins that the round's extracted timing put over the limit
# (worst 396 ps of 320, run 25), so it aims 20% under the limit.
set eco_mend_slew_margin 20       ;# percent

# After each round every mode is timed at every corner on the extracted
# wires, and a further round mends what misses the margins.
set eco_modes {func shift capture}
set eco_corners {slow typical fast}
set eco_mend_rounds 4             ;# rounds after the first at most

# The functional constraints hold scan_en and scan_mode low, so the slew of
# the nets behind them is seen only with the ports free.
set eco_free_case_ports {scan_en 0 scan_mode 0}

# Ends within the hold margin in a test mode, from that mode's own timing
# of the routed stage at each corner.
set eco_routed_timing [glob -nocomplain $build_dir/eco/timing_routed_*.txt $build_dir/eco/timing_undriven_*.txt]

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

# Hold ends of the timing lists, with the worst slack of each over all the
# lists.
proc listed_hold_ends {paths} {
  set worst [dict create]
  foreach path $paths {
    set fp [open $path]
    foreach line [split [read $fp] "\n"] {
      if {[lindex $line 0] ne "hold"} {
        continue
      }
      lassign $line side pin slack
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    close $fp
  }
  return $worst
}

# Delay cells in front of each listed end, enough for the hold margin at
# their least delay: the kit's delay cells, the smallest that covers what
# is missing, and HB4xp67 for each 32 ps beyond. A scan input is never
# timed for setup. Any other end takes them only where its functional setup
# slack at SS covers twice their delay and the test setup margin, because a
# cell is about twice as slow there as at FF. Ports are left to hold repair.
proc delay_cells_for {need} {
  set cells {}
  while {$need > 0} {
    set chosen [lindex $::eco_delay_cells end]
    foreach entry $::eco_delay_cells {
      if {[lindex $entry 1] >= $need} {
        set chosen $entry
        break
      }
    }
    lappend cells $chosen
    set need [expr {$need - [lindex $chosen 1]}]
  }
  return $cells
}

proc pad_hold_ends {worst} {
  set pads 0
  set padded 0
  unset_dont_use $::hold_cells
  dict for {pin slack} $worst {
    set cells [delay_cells_for [expr {$::eco_hold_margin - $slack}]]
    if {![llength $cells]} {
      continue
    }
    if {[get_pins -quiet $pin] eq ""} {
      puts "ECO $pin has $slack ps of hold slack and is left to hold repair"
      continue
    }
    set delay [tcl::mathop::+ 0.0 {*}[lmap entry $cells {lindex $entry 1}]]
    if {![string match */SI $pin]} {
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup eq "" || $setup < 2.0 * $delay + $::eco_test_setup_margin} {
        puts "ECO $pin has $slack ps of hold slack, and its setup slack of $setup ps leaves no room"
        continue
      }
    }
    foreach entry $cells {
      insert_buffer -buffer_cell [lindex $entry 0] -load_pins [get_pins $pin] \
        -buffer_name hold_pad_eco -net_name hold_pad_eco_net
      incr pads
    }
    incr padded
  }
  set_dont_use $::hold_cells
  puts "ECO $pads delay cells in front of $padded of [dict size $worst] listed hold ends"
}

# PORT REGISTER CLOCKS
# In run 25 the round moved the port registers behind one egress gate from
# 27.1 to 31.6 ps after the mean arrival at SS, over the clock report's
# 30 ps. Before any edit, each clock gate whose port registers lie more than
# this after the mean on the routed wires takes the low-threshold twin of its
# cell, which keeps the footprint and pins, so no wire moves.
set eco_port_clock_late 24.0      ;# ps at SS

proc speed_late_port_gates {} {
  source $::env(SCRIPTS_DIR)/clock_report.tcl
  set at_ports [port_register_cells $::port_register_ports]
  set arrivals {}
  foreach pin [tree_sinks] {
    set found [clock_and_arrival $pin slow]
    if {$found ne "" && [lindex $found 0] eq $::clock_port} {
      lappend arrivals [list [get_full_name $pin] [lindex $found 1]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set gates [dict create]
  foreach entry $arrivals {
    lassign $entry name time
    set register [file dirname $name]
    if {$time - $mean <= $::eco_port_clock_late || [lsearch -exact -sorted $at_ports $register] < 0} {
      continue
    }
    set inst [$::block findInst [string map {\\ {}} $register]]
    lassign [source_through_buffers [$inst findITerm CLK]] gate
    if {$gate ne ""} {
      dict lappend gates [$gate getName] [expr {$time - $mean}]
    }
  }
  dict for {name lates} $gates {
    set gate [$::block findInst $name]
    set master [[$gate getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_R$} $master _L]]
    if {![string match *_R $master] || $faster eq "NULL"} {
      puts "ECO gate $name ($master) has [llength $lates] port registers late and no faster twin"
      continue
    }
    $gate swapMaster $faster
    puts [format "ECO gate %s from %s to %s, %d port registers up to %.1f ps after the mean at SS" \
      $name $master [$faster getName] [llength $lates] [tcl::mathfunc::max {*}$lates]]
  }
}

# EDITS OF THE FIRST ROUND
# The frozen design takes incremental repair at both corners. Repair can
# leave a few hold endpoints in every round, so each one left gets a delay
# cell in front of its pin.
proc apply_eco_edits {} {
  speed_late_port_gates
  pad_hold_ends [listed_hold_ends $::eco_routed_timing]

  # Every port that switches meets a buffer of its own, and the slews that
  # the routed wires brought are mended before timing repair.
  buffer_ports -inputs -outputs
  with_free_case_ports {
    repair_design -slew_margin $::eco_slew_margin {*}[tool_repair_design_options]
  }
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -recover_power 100 -setup_margin $::recover_setup_margin
  repair_hold $::eco_hold_margin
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
  repair_timing -setup -setup_margin $::eco_final_setup_margin
}

# DRIVERS OF NETS OVER THE SLEW LIMIT
# Slew repair reads some rerouted nets far under what the round's extraction
# gives (run 25: 378 ps of 320 at SS left after four rounds, on nets that
# repair did not list). The driver of each net over the limit in the round's
# own slew reports takes the next size of its cell that is at least half as
# wide again, with the same pins and threshold.
proc slew_report_pins {} {
  set pins {}
  foreach path [glob -nocomplain $::eco_dir/reports/timing_eco_*_slew.rpt] {
    set fp [open $path]
    foreach line [split [read $fp] "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $fp
  }
  return [lsort -unique $pins]
}

proc stronger_master {master} {
  if {![regexp {^(.+)x(p?[0-9]+[a-z]*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family size flavour]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^[string map {. \\.} $family]x(p?\[0-9\]+\[a-z\]*)_${flavour}\$" [$candidate getName]]} {
        continue
      }
      if {[$candidate getWidth] < 1.5 * [$master getWidth]
          || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

proc strengthen_slew_drivers {} {
  set drivers [dict create]
  foreach name [slew_report_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      dict set drivers $cell 1
    }
  }
  foreach cell [dict keys $drivers] {
    set inst [$::block findInst [string map {\\ {}} $cell]]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      puts "ECO slew driver $cell ([$master getName]) has no stronger size"
      continue
    }
    $inst swapMaster $stronger
    puts "ECO slew driver $cell from [$master getName] to [$stronger getName]"
  }
}

# EDITS OF A FURTHER ROUND
# Only what the timing of the modes found is mended: hold ends get delay
# cells, and slew and setup get repair. The repair session times the
# functional mode with both corners loaded, which can read the worst setup
# path a few ps better than that corner's own session, so setup repair aims
# past the margin by that difference.
proc mend_misses {misses} {
  pad_hold_ends [dict get $misses hold_ends]

  # Pads go in front of registers only. Ports that the mode timing lists,
  # such as outputs whose reference register moved with the routed tree,
  # take hold repair in the round's own session.
  set port_ends [lmap pin [dict keys [dict get $misses hold_ends]] {
    expr {[get_ports -quiet $pin] ne "" ? $pin : [continue]}
  }]
  if {[llength $port_ends]} {
    puts "ECO [llength $port_ends] port ends within the hold margin go to hold repair"
    repair_hold $::eco_hold_margin
  }
  if {[dict get $misses slew]} {
    strengthen_slew_drivers
    with_free_case_ports {
      repair_design -slew_margin $::eco_mend_slew_margin {*}[tool_repair_design_options]
    }
  }
  set setup [dict get $misses setup]
  if {$setup ne ""} {
    set offset [expr {max(0.0, [sta::worst_slack -max] - $setup)}]
    repair_timing -setup -setup_margin [expr {$::eco_setup_margin + $offset}]

    # As in the first round, setup repair can size a driver down under a
    # long wire, so slew is mended after it too.
    with_free_case_ports {
      repair_design -slew_margin $::eco_mend_slew_margin {*}[tool_repair_design_options]
    }
  }
}
