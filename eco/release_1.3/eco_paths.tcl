source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib backend.tcl]

# The worst path through each net that the ECO changed, in one mode at one
# corner: its slack and the delay of the net's wire on that path.
set layout $::env(ECO_PATHS_LAYOUT)
set corner $::env(ECO_PATHS_CORNER)
set mode $::env(ECO_PATHS_MODE)
set nets_file $::env(ECO_PATHS_NETS)
set result $::env(ECO_PATHS_RESULT)

read_corner_libraries [list $corner]
read_db $layout
read_spef [file join [file dirname $layout] final_${corner}.spef]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_supply_layer_rc
set side [expr {$corner eq "slow" ? "max" : "min"}]

set fp [open $nets_file]
set names [lmap line [split [string trim [read $fp]] "\n"] {lindex $line 0}]
close $fp
if {[llength $names] == 0} {
  error "no nets in $nets_file"
}

set out [open $result w]
puts $out "# $mode $corner $side: net, slack ps, wire delay ps on the worst path, endpoint"
foreach name $names {
  set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$net eq ""} {
    error "net $name not found"
  }
  with_output_to_variable text [list report_checks -path_delay $side -through $net -fields {input_pins} -digits 1]
  if {[regexp {No paths found} $text]} {
    puts $out [format "%-28s %8s %8s %s" $name untimed - -]
    continue
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in the report of $name"
  }
  regexp {Endpoint: (\S+)} $text -> endpoint
  # The wire's delay is the increment at the first input pin after the
  # net's driver on the path.
  set wire "-"
  set after_driver 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> increment time pin]} {
      set pin_net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$pin_net eq "" && [get_ports -quiet $pin] ne ""} {
        set pin_net [get_nets -quiet -of_objects [get_ports $pin]]
      }
      if {$after_driver} {
        set wire $increment
        break
      }
      if {$pin_net ne "" && [get_full_name $pin_net] eq [get_full_name $net]} {
        set after_driver 1
      }
    }
  }
  puts $out [format "%-28s %8.1f %8s %s" $name $slack $wire $endpoint]
}

# The clock arrival of each spare flop that the ECO clocks, against the
# other flops of its leaf net: the capture clock's propagated network delay
# on the worst path into the flop's D input (or SI, where D is untimed).
proc capture_latency {inst side} {
  foreach pin {D SI} {
    set data [get_pins -quiet $inst/$pin]
    if {$data eq ""} {
      continue
    }
    with_output_to_variable text [list report_checks -to $data -path_delay $side -digits 1]
    set found [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    if {[llength $found] >= 4} {
      return [lindex $found 3]
    }
  }
  return untimed
}
puts $out "# capture clock network delay ps ($side), spare flops that the ECO clocks and the flops of their leaf nets"
set flops 0
foreach inst [get_cells -quiet spare_*] {
  set clock [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock eq ""} {
    continue
  }
  set leaf [get_nets -quiet -of_objects $clock]
  if {$leaf eq "" || [string match "spare_*_tie" [get_full_name $leaf]]} {
    continue
  }
  incr flops
  foreach pin [get_pins -quiet -of_objects $leaf -filter "direction == input"] {
    set flop [get_full_name [get_cells -of_objects $pin]]
    puts $out [format "clock %-40s %8s %s%s" $flop [capture_latency $flop $side] [get_full_name $leaf] \
      [expr {[get_full_name $pin] eq [get_full_name $clock] ? " (ECO)" : ""}]]
  }
}
if {$flops == 0} {
  error "no spare flop is clocked"
}
close $out
puts "ECO PATHS $mode $corner written"
