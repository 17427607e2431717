# CLOCK TREE
set clock_port clk
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20             ;# ps, the tree's own and what routing adds
set clock_wire_layer M5
set port_register_ports {lane_* issue_* reg_*}

# CLOCK RULE
# The tree builder puts its own rule, twice the spacing at the least width,
# on every level above the registers, and balances the tree with it. The
# width stays the least, because the width table of M4 to M7 allows only
# odd multiples of it (0.024, 0.120, 0.216 um on M4), and a five-fold wire
# would take five tracks. Twice the spacing takes three tracks on the grid.
# Every other clock net that reaches no register or macro clock pin, such as
# a port's net into its first buffer, gets the same rule here.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

proc assign_clock_rule {} {
  set nets [upper_clock_nets]
  set rule ""
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      break
    }
  }
  if {$rule eq ""} {
    error "the tree builder set no rule on any upper-level clock net"
  }
  set added 0
  foreach net $nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr [$rule getName] -net [$net getName]
      incr added
    }
  }
  puts "CLOCK RULE [$rule getName] on [llength $nets] upper-level clock nets, $added of them set by the flow"
}

# A ruled net that the router drives into a detour of over twice its span
# and 20 um is routed again without the rule. In run 20 two of 811 nets in
# the lane ports' band went up to the north edge and back (206 um for a span
# of 59 um), and the registers behind them took their clock 50 ps after the
# mean.
set clock_detour_ratio 2.0
set clock_detour_extra 20.0       ;# um

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clock_detours {} {
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set length [microns [$wire getLength]]
    set span [net_span $net]
    if {$length > $::clock_detour_ratio * $span + $::clock_detour_extra} {
      puts [format "CLOCK DETOUR %s routed %.1f um for a span of %.1f um" [$net getName] $length $span]
      lappend detours $net
    }
  }
  return $detours
}

# SCAN ENABLE
# scan_en reaches every scan flop, and gets its buffer tree with the repair
# after the clock tree.
set scan_enable_port scan_en

# REPAIR AFTER THE TREE
# Hold keeps 10 ps in hand, since flat timing at the top reads hold inside a
# block a few ps worse than the block alone.
set setup_margin 0.0              ;# ps
set hold_margin 10.0              ;# ps

# On the global routes hold is repaired to 0 ps only, since that estimate
# reads the tree more skewed than extraction does (run 14), and the ECO
# round repairs the rest on extracted wires.
set route_hold_margin 0.0         ;# ps

# MACRO CLOCKS
# The macros need 50 ps of hold at every input. It is met by clocking them
# ahead of their registers, at least 45 ps at FF and about 85 to 100 ps at SS.
set macro_clock_pins {rclk wclk}
set macro_lead_slow {85.0 100.0}  ;# ps
set macro_lead_fast 45.0          ;# ps, least
set macro_lead_margin 15.0        ;# ps over the least at FF when the tree is built
set macro_gate_master ICGx5_ASAP7_75t_L

# The gate's own delay moves the lead by 10 to 20 ps, finer than a trunk level,
# so each macro tries these gates on every trunk net.
set macro_gate_masters {ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set macro_gate_delay 90.0         ;# ps at SS into 50 fF, to rank the trunk nets
set macro_gate_clearance 2.5      ;# um from a macro's pin edge to its gate
set macro_hang_reach 80.0         ;# um from the macro's gate to a tapped net
set macro_hang_depth 2            ;# trunk levels tried at any distance
set macro_hang_trials 16

# Midway between early and late arrival of a rising clock at a pin, in ps.
proc clock_arrival {pin corner} {
  set found [tool_clock_arrival $pin $corner]
  if {![llength $found]} {
    return ""
  }
  lassign $found clock early late
  return [expr {($early + $late) / 2.0}]
}

proc is_macro {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Clock pins of the registers that write a macro's inputs or take its outputs.
proc macro_registers {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {$pin_name in $::macro_clock_pins} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ {}} $name]/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -flat -only_cells]
  }
  set registers [all_registers -clock_pins]
  set found {}
  foreach cell [lsort -unique $cells] {
    if {[is_macro $cell]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {[lsearch -exact $registers $pin] >= 0} {
        lappend found $pin
      }
    }
  }
  return $found
}

# Nets of the tree above the clock gates, from the clock port through
# buffers, each with its depth in buffers.
proc trunk_nets {} {
  set start [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  set nets [list [list $start 0]]
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend nets [list $next [expr {$depth + 1}]]
        lappend queue [list $next [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return [get_ports [$net getName]]
}

proc distance_to_net {inst net} {
  lassign [$inst getLocation] x y
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
  }
  return [microns $best]
}

# How far a lead lies from the middle of the window, in ps, with a heavy
# charge for a lead at FF under the least plus the margin. Repair and routing
# move the lead by some ps either way, and only FF guards hold.
proc lead_miss {slow fast} {
  lassign $::macro_lead_slow low high
  set miss [expr {abs($slow - ($low + $high) / 2.0)}]
  return [expr {$miss + 4.0 * max(0.0, $::macro_lead_fast + $::macro_lead_margin - $fast)}]
}

# A macro's gate stands just outside its pin edge, level with its clock pin,
# so that the gated clock has no wire to speak of. The placer may have put
# the gate beside its enable logic, far from the macro.
proc place_beside_clock_pin {gate inst clock_iterm} {
  set pin_box [$clock_iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - [dbu $::macro_gate_clearance] - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu $::macro_gate_clearance]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# BEFORE THE TREE
# Every macro gets a clock gate of its own, strong enough for the 50 fF of
# its two clock pins: its own gate is upsized, and a gate that it shares with
# registers is copied, with the same enable and test inputs. The gate's clock
# input stays off the clock until the tree is built, so the tree builder sees
# neither gate nor macro.
proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $::macro_gate_master]
  set ::macro_gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni $::macro_clock_pins || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set gate ""
      set others 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set gate [$load getInst]
        } elseif {$load ne $iterm} {
          incr others
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock pin $pin_name of [$inst getName] is not driven by a clock gate"
      }

      # A gate that drives this pin alone moves beside it. One shared with
      # other loads stays for them, and a copy drives the pin.
      if {$others == 0} {
        $gate swapMaster $strong
        [$gate findITerm CLK] disconnect
        place_beside_clock_pin $gate $inst $iterm
        set kind own
      } else {
        set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_${pin_name}_gate"
        set copy [odb::dbInst_create $block $strong $name]
        foreach gate_pin {ENA SE} {
          set input_net [[$gate findITerm $gate_pin] getNet]
          if {$input_net ne "NULL"} {
            [$copy findITerm $gate_pin] connect $input_net
          }
        }
        set gated [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $gated
        $iterm disconnect
        $iterm connect $gated
        place_beside_clock_pin $copy $inst $iterm
        set gate $copy
        set kind copied
      }
      dict set ::macro_gates [list [$inst getName] $pin_name] [list $kind $gate]
      puts "MACRO CLOCK [$inst getName]/$pin_name on the $kind gate [$gate getName], off the clock until the tree is built"
    }
  }
}

# AFTER THE TREE
# Each macro gate is hung on the trunk net that brings the macro's clock
# closest to the lead window. Candidates are ranked by the arrival at their
# driver and tried in turn, with the macro's arrival timed at both corners.
# The port's own net is left out, since a gate there would load the port.
proc hang_macro_clocks {report_file} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set trunk [trunk_nets]
  set report [open $report_file w]
  puts $report [format "%-36s %-6s %8s %8s %8s  %s" macro gate registers "SS ps" "FF ps" "tapped net, gate cell"]
  dict for {key entry} $::macro_gates {
    lassign $key name pin_name
    lassign $entry kind gate
    set inst [$block findInst $name]
    set registers [macro_registers $inst]
    set reference_slow [mean_arrival $registers slow]
    set reference_fast [mean_arrival $registers fast]
    set clock_pin [get_pins "[string map {\\ {}} $name]/$pin_name"]
    set target [expr {$reference_slow - ([lindex $::macro_lead_slow 0] + [lindex $::macro_lead_slow 1]) / 2.0}]

    set ranked {}
    foreach entry $trunk {
      lassign $entry candidate depth
      set distance [distance_to_net $gate $candidate]
      if {$depth == 0 || ($distance > $::macro_hang_reach && $depth > $::macro_hang_depth)} {
        continue
      }
      set time [clock_arrival [net_driver_pin $candidate] slow]
      if {$time eq ""} {
        set time 0.0
      }
      lappend ranked [list [expr {abs($time + $::macro_gate_delay - $target) + 0.25 * $distance}] $candidate]
    }

    # The shallow trunk nets are always tried, since the prediction of the
    # gate's delay is rough and they give the largest lead.
    set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::macro_hang_trials - 1}]] {lindex $entry 1}]
    foreach entry $trunk {
      lassign $entry candidate depth
      if {$depth > 0 && $depth <= $::macro_hang_depth && $candidate ni $candidates} {
        lappend candidates $candidate
      }
    }

    set clock_input [$gate findITerm CLK]
    set best ""
    foreach master $::macro_gate_masters {
      $gate swapMaster [[ord::get_db] findMaster $master]
      foreach candidate $candidates {
        $clock_input connect $candidate
        estimate_parasitics -placement
        set slow [expr {$reference_slow - [clock_arrival $clock_pin slow]}]
        set fast [expr {$reference_fast - [clock_arrival $clock_pin fast]}]
        set miss [lead_miss $slow $fast]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $candidate $slow $fast $master]
        }
        $clock_input disconnect
      }
    }
    if {$best eq ""} {
      error "no trunk net within $::macro_hang_reach um of [$gate getName]"
    }
    lassign $best miss tapped lead_slow lead_fast master
    $gate swapMaster [[ord::get_db] findMaster $master]
    $clock_input connect $tapped

    puts $report [format "%-36s %-6s %8d %8.1f %8.1f  %s %s" $name/$pin_name $kind [llength $registers] $lead_slow $lead_fast [$tapped getName] $master]
    puts [format "MACRO CLOCK %s/%s leads its %d registers by %.1f ps at SS and %.1f ps at FF" \
      $name $pin_name [llength $registers] $lead_slow $lead_fast]
  }
  close $report
  estimate_parasitics -placement
}
