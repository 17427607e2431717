# SERIAL MODE
# Release 1.1 adds MODE[1] (serial) to the routed database of release 1.0.
# Every name that is not made here is a cell or net of that database. The two
# registers take the names that synthesis gives the RTL's, so that the
# equivalence checks pair them. The database keeps a bus bit of such a name
# with its brackets escaped. No new net takes the name of a cell, which a
# netlist reader refuses.

set serial_flop SDFHx1_ASAP7_75t_R

proc inst_pin {inst pin} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst pin} {
  set net [[inst_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst/$pin is not connected"
  }
  return [$net getName]
}

proc pin_driver {inst pin} {
  foreach iterm [[[inst_pin $inst $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "ECO: nothing drives $inst/$pin"
}

# A new cell goes to the centre of the cells that it connects, and the
# legalization of the round moves it to the nearest free sites.
proc place_between {inst cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[$::block findInst $cell] getBBox]
    set x [expr {$x + [microns [$box xCenter]]}]
    set y [expr {$y + [microns [$box yCenter]]}]
  }
  set count [llength $cells]
  place_inst -name $inst -location [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc add_cell {inst master} {
  make_instance $inst $master
  if {[$::block findInst $inst] eq "NULL"} {
    error "ECO: $inst was not made"
  }
}

proc join_pin {net inst pin} {
  if {[$::block findNet $net] eq "NULL"} {
    make_net $net
  }
  if {![connect_pin $net $inst/$pin]} {
    error "ECO: $inst has no pin $pin"
  }
}

# A scan flop goes into a chain just ahead of a neighbour of the same scan
# group, on the neighbour's scan enable. An inverter on the new hop keeps the
# chain's polarity, so only the chain's length changes for the tester.
proc stitch_ahead {inst neighbour inverter} {
  set scan_in [pin_net $neighbour SI]
  disconnect_pin $scan_in $neighbour/SI
  join_pin $scan_in $inst SI
  join_pin [pin_net $neighbour SE] $inst SE
  add_cell $inverter INVx1_ASAP7_75t_R
  join_pin [pin_net $inst QN] $inverter A
  join_pin ${inverter}_hop $inverter Y
  join_pin ${inverter}_hop $neighbour SI
}

proc apply_serial_edits {} {
  set ::start_cells [dict create]
  dict for {name cell} $::cells_before {
    if {![string match FILLER* [lindex $cell 0]]} {
      dict set ::start_cells $name 1
    }
  }

  set write_data {u_regport.wdata_q\[1\]$_DFF_P_}
  set write_data_neighbour {u_regport.wdata_q[0]$_DFF_P_}
  set serial {u_regs.serial$_SDFFE_PP0P_}
  set issue_hold {u_regs.issue_hold$_SDFFE_PP0P_}
  set serial_neighbour {u_reduce_tree.g_slot\[0\].g_start\[1\].start_part\[1\]$_DFF_P_}
  set read_data {u_regs.core_rdata[1]$_DFF_P_}
  set candidate {u_scheduler.cand_valid$_SDFF_PP0_}

  # WRITE DATA BIT
  # Release 1.0 reads no bit of reg_wdata above bit 0, so the register of bit
  # 1 and the port's buffer are new.
  add_cell eco_serial_wdata_buffer BUFx2_ASAP7_75t_R
  add_cell $write_data $::serial_flop
  join_pin {reg_wdata[1]} eco_serial_wdata_buffer A
  join_pin eco_serial_wdata_port eco_serial_wdata_buffer Y
  join_pin eco_serial_wdata_port $write_data D
  join_pin eco_serial_wdata_n $write_data QN
  join_pin [pin_net $write_data_neighbour CLK] $write_data CLK
  stitch_ahead $write_data $write_data_neighbour eco_serial_wdata_scan
  place_between $write_data [list $write_data_neighbour]
  place_between eco_serial_wdata_buffer [list $write_data_neighbour]
  place_between eco_serial_wdata_scan [list $write_data_neighbour]

  # MODE[1]
  # The next state copies issue_hold's gate, whose first terms are the
  # core's reset and MODE's write enable, with the bit's own data in place
  # of issue_hold's.
  set hold_next [pin_driver $issue_hold D]
  if {[[[$::block findInst $hold_next] getMaster] getName] ne "AO33x2_ASAP7_75t_R"} {
    error "ECO: issue_hold's next state is not the gate of release 1.0"
  }
  add_cell $serial $::serial_flop
  add_cell eco_serial_wdata_inverter INVx1_ASAP7_75t_R
  add_cell eco_serial_state_inverter INVx1_ASAP7_75t_R
  add_cell eco_serial_next AO33x2_ASAP7_75t_R
  join_pin eco_serial_wdata_n eco_serial_wdata_inverter A
  join_pin eco_serial_wdata eco_serial_wdata_inverter Y
  join_pin eco_serial_n $serial QN
  join_pin eco_serial_n eco_serial_state_inverter A
  join_pin eco_serial_state eco_serial_state_inverter Y
  foreach pin {A1 A2 B1 B2} {
    join_pin [pin_net $hold_next $pin] eco_serial_next $pin
  }
  join_pin eco_serial_state eco_serial_next A3
  join_pin eco_serial_wdata eco_serial_next B3
  join_pin eco_serial_next_state eco_serial_next Y
  join_pin eco_serial_next_state $serial D
  # serial takes issue_hold's clock leaf. Its chain is the group 1 chain
  # that is shortest, through a flop 10 um from issue_hold, so that the
  # longest chain keeps its length.
  join_pin [pin_net $issue_hold CLK] $serial CLK
  stitch_ahead $serial $serial_neighbour eco_serial_scan
  place_between $serial [list $issue_hold $hold_next $serial_neighbour]
  place_between eco_serial_scan [list $serial_neighbour]
  place_between eco_serial_next [list $issue_hold $hold_next]
  place_between eco_serial_state_inverter [list $issue_hold]
  place_between eco_serial_wdata_inverter [list $issue_hold $write_data_neighbour]

  # READ BACK
  # core_rdata[1] takes serial when addr_q is MODE (1). The address flops
  # hold its inverse.
  set read_next [pin_net $read_data D]
  add_cell eco_serial_read_address AND5x1_ASAP7_75t_R
  add_cell eco_serial_read_bit NOR2x1_ASAP7_75t_R
  add_cell eco_serial_read AO21x2_ASAP7_75t_R
  foreach bit {1 2 3 4 5} pin {A B C D E} {
    join_pin [pin_net "u_regport.addr_q\[$bit\]\$_DFF_P_" QN] eco_serial_read_address $pin
  }
  join_pin eco_serial_read_high_zero eco_serial_read_address Y
  join_pin [pin_net {u_regport.addr_q[0]$_DFF_P_} QN] eco_serial_read_bit A
  join_pin eco_serial_n eco_serial_read_bit B
  join_pin eco_serial_read_low eco_serial_read_bit Y
  join_pin eco_serial_read_high_zero eco_serial_read A1
  join_pin eco_serial_read_low eco_serial_read A2
  disconnect_pin $read_next $read_data/D
  join_pin $read_next eco_serial_read B
  join_pin eco_serial_read_value eco_serial_read Y
  join_pin eco_serial_read_value $read_data D
  set address_flops [lmap bit {0 1 2 3 4 5} {string cat "u_regport.addr_q\[$bit\]\$_DFF_P_"}]
  place_between eco_serial_read_address $address_flops
  place_between eco_serial_read_bit [list $read_data $serial]
  place_between eco_serial_read [list $read_data]

  # CANDIDATE HELD WHILE AN ELDER RUNS
  # cand_valid's next state is ANDed with (!serial || grant_ptr == retire_ptr).
  # The pointer flops hold their inverses, which compare alike.
  set candidate_next [pin_net $candidate D]
  set pointers {}
  foreach bit {0 1 2 3 4} {
    set grant "u_scheduler.grant_ptr\[$bit\]\$_SDFF_PP0_"
    set retire "u_scheduler.retire_ptr\[$bit\]\$_SDFF_PP0_"
    add_cell eco_serial_same_$bit XNOR2x1_ASAP7_75t_R
    join_pin [pin_net $grant QN] eco_serial_same_$bit A
    join_pin [pin_net $retire QN] eco_serial_same_$bit B
    join_pin eco_serial_equal_$bit eco_serial_same_$bit Y
    place_between eco_serial_same_$bit [list $grant $retire]
    lappend pointers $grant $retire
  }
  add_cell eco_serial_drained AND5x1_ASAP7_75t_R
  add_cell eco_serial_wait OA21x2_ASAP7_75t_R
  foreach bit {0 1 2 3 4} pin {A B C D E} {
    join_pin eco_serial_equal_$bit eco_serial_drained $pin
  }
  join_pin eco_serial_elders_retired eco_serial_drained Y

  # The scheduler lies about 95 um west of MODE, which is too far for the
  # flop's own output, so a buffer beside the flop drives that branch.
  add_cell eco_serial_far BUFx4_ASAP7_75t_R
  join_pin eco_serial_n eco_serial_far A
  join_pin eco_serial_far_n eco_serial_far Y
  join_pin eco_serial_far_n eco_serial_wait A1
  place_between eco_serial_far [list $serial]
  join_pin eco_serial_elders_retired eco_serial_wait A2
  disconnect_pin $candidate_next $candidate/D
  join_pin $candidate_next eco_serial_wait B
  join_pin eco_serial_candidate_next eco_serial_wait Y
  join_pin eco_serial_candidate_next $candidate D
  place_between eco_serial_drained $pointers
  place_between eco_serial_wait [list $candidate]
}

# LATER ROUNDS
# Only what the ECO added may change after the first round. Every cell of
# release 1.0 is marked don't-touch, so that repair can only pad, buffer and
# size new cells, and no cell of the start moves or goes.
proc mark_start_cells {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

# Delay cells in front of a listed hold end change no cell of the start, so
# they are placed before the start is marked.
proc mend_serial_misses {misses} {
  pad_hold_ends [dict get $misses hold_ends]
  mark_start_cells 1
  mend_misses [dict replace $misses hold_ends {}]
  mark_start_cells 0
}
