set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$design/setup.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_layouts {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Each stage steers placement and repair by the workload's power when the
# flow is given its waveforms.
proc steer_power {} {
  if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
    source [file join [file dirname $::flow_dir] tools backend_hooks.tcl]
    tool_power_steering $::env(POWER_TEST_VCD) $::env(POWER_TEST_SCOPE)
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  set_signal_layers
}

proc set_signal_layers {} {
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock $::clock_layer_min-$::signal_layer_max
}

# Each stage leaves a DEF and a netlist beside its database, because the open
# tools downstream read DEF only, and equivalence reads the netlist.
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog -remove_cells [list $::tap_master] $::build_dir/$name.v
  puts "STAGE $name saved"
}

# Any warning of the timing engine while the constraints are read stops the
# flow, because it is most often a constraint that matches nothing.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error $message
  }
  if {[regexp {WARNING STA} $messages]} {
    error "$sdc raises warnings while it is read"
  }
}

# Stops the flow on an endpoint that no constraint times, other than those
# that the settings name for the mode.
proc check_endpoints {allowed} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set report [utl::redirectStringEnd]
  set untimed {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
      set expected 0
      foreach pattern $allowed {
        if {[string match $pattern $endpoint]} {
          set expected 1
        }
      }
      if {!$expected} {
        lappend untimed $endpoint
      }
    }
  }
  if {[llength $untimed] > 0} {
    error "[llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
  }
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# The platform gives M8 and M9 no resistance, which the drop analysis needs.
proc set_supply_layer_rc {} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Bumps of the chip's array that fall on the block, centred on the die, with
# VDD and VSS alternating along rows and columns. Returns {x y net} in um.
proc bump_sites {{shift_x 0.0} {shift_y 0.0}} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set columns [expr {int(floor(($width - $::bump_pad) / $::bump_pitch)) + 1}]
  set rows [expr {int(floor(($height - $::bump_pad) / $::bump_pitch)) + 1}]
  set first_x [expr {($width - ($columns - 1) * $::bump_pitch) / 2.0}]
  set first_y [expr {($height - ($rows - 1) * $::bump_pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$first_x + $column * $::bump_pitch + $shift_x}]
      set y [expr {$first_y + $row * $::bump_pitch + $shift_y}]
      if {$x < 0 || $x > $width || $y < 0 || $y > $height} {
        continue
      }
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $x $y $net]
    }
  }
  return $sites
}
