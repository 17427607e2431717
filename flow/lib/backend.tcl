source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname $flow_dir] tools backend_hooks.tcl]

# The fast corner takes the same cells from the FF libraries. The macros have
# one typical view, which serves both corners under the SDC's derate.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set corner_libs [dict create slow $slow_libs fast $fast_libs]

proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# After the tree, the SDC sets port delays from the registers' mean clock
# arrival, so it is read with the tree marked as built.
proc open_built_stage {path {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_supply_layer_rc
  set_dont_use $::dont_use_cells
  steer_power
}

# Hold repair with the delay cells free for that call alone.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Worst setup and hold slack and setup TNS of each corner, in ps, into the
# log and the stage's summary.
proc report_stage_slack {stage path} {
  set summary [open $path w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} check {setup hold} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
      set worst ""
      foreach line [split $text "\n"] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      set line [format "%s %s %s WNS %s ps" $stage $corner $check $worst]
      puts $summary $line
      puts "STAGE $line"
    }
  }
  with_output_to_variable text {report_tns -max}
  puts $summary "$stage setup TNS [lindex $text end] ps"
  close $summary
}

# Buffers and inverters behind a port, and the largest fanout among them
# and the port, into the log.
proc report_buffer_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list $net]
  set buffers 0
  set widest 0
  set loads 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        incr buffers
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        incr loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts "BUFFER TREE $port: $buffers buffers and inverters, $loads loads, largest fanout $widest"
}

# Extracts the routed wires into a SPEF file of each corner, PREFIX_CORNER.spef,
# and times each corner on its own file. The kit has one set of extraction
# rules, so the files carry the same extraction. Extraction goes on over
# shorts and opens, which the router's check reports, so that a layout with
# faults can still be timed.
proc extract_corners {prefix} {
  extract_parasitics -ext_model_file $::rc_rules {*}[tool_extraction_options]
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    write_spef ${prefix}_${corner}.spef
  }
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_${corner}.spef
  }
}

# ROUTING, FILL AND EXTRACTION
set rc_rules $platform_dir/rcx_patterns.rules
# The block is wire-bound across the macro pairs, where only M6 runs east to
# west for 28 um of the height, so global routing holds back little.
set routing_adjustment 0.10       ;# share of every layer's tracks held back in global routing
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells [concat $tap_master $fill_cells $decap_cells]
source [file join [file dirname [info script]] decaps.tcl]
