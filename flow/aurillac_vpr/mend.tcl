# FINAL MEND
# The ECO round can end with a few nets over the slew limit, which its own
# slew repair reads under the limit. This stage starts from the round's
# routed database and mends the drivers that the round's extracted timing
# lists, and then only what its own timing finds.
set mend_slew_buffer BUFx4f_ASAP7_75t_R

proc slew_ends_in {folder} {
  set pins {}
  foreach path [glob -nocomplain $folder/timing_eco_*_slew.rpt] {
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

# Each driver takes a stronger size of its cell, or, where there is none
# (a scan flop's output), a buffer after it.
proc mend_slew_drivers {folder} {
  set nets [dict create]
  foreach name [slew_ends_in $folder] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set inst [$::block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]]
    set master [$inst getMaster]
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
      $inst swapMaster $stronger
      puts "MEND driver [$inst getName] from [$master getName] to [$stronger getName]"
    } else {
      insert_buffer -buffer_cell $::mend_slew_buffer -net $net -buffer_name slew_mend -net_name slew_mend_net
      puts "MEND buffer after [$inst getName] ([$master getName]) on $name"
    }
  }
}

# The port registers behind a gate can drift a few ps late in the ECO
# round (run 25: lane 5's egress to 31.8 ps after the mean at SS), so the
# gates are judged again on the round's extraction.
proc mend_first_edits {} {
  speed_late_port_gates
  mend_slew_drivers $::build_dir/eco/reports
}

proc mend_further {misses} {
  pad_hold_ends [dict get $misses hold_ends]
  if {[dict get $misses slew]} {
    mend_slew_drivers $::eco_dir/reports
  }
  set setup [dict get $misses setup]
  if {$setup ne ""} {
    set offset [expr {max(0.0, [sta::worst_slack -max] - $setup)}]
    repair_timing -setup -setup_margin [expr {$::eco_setup_margin + $offset}]
  }
}
