# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The tree is built of buffers alone, so every trunk net carries the clock
# upright and a macro gate can be hung on any of them.
proc tool_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew -no_inverters]
}

# REPAIR
# repair_design leaves nets of ports under case analysis alone unless told,
# and scan_en is held low by the functional constraints.
proc tool_repair_design_options {} {
  return {-case_ports}
}

# EXTRACTION
# laypnr keeps no parasitics for a layout with shorts or opens unless told.
# The router's check reports those faults on its own.
proc tool_extraction_options {} {
  return {-allow_connection_faults}
}

# CLOCK ARRIVAL
# Early and late arrival of a rising clock at a pin in one corner, as
# {clock early late} in ps, or empty. laypnr has no path iterators in Tcl,
# so its arrival report is read.
proc tool_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

# WORKLOAD ACTIVITY
# Activity of every pin from a simulation of the netlist whose ports follow
# a VCD of the workload, for the flow's own power estimate. laypnr plays the
# ports' waveforms through the netlist itself and leaves the activities
# for report_power.
proc tool_workload_activity {vcd scope} {
  with_output_to_variable text [list report_power_profile -input_vcd $vcd -scope $scope]
  return $text
}

# POWER STEERING
# Placement and repair price the power of the workload run as laypnr plays
# its port waveforms, and placement lines registers up by their clocks. The
# test ends with the session, so every stage sets it again.
proc tool_power_steering {vcd scope} {
  set_opt_config -area_per_power 1
  set_power_test -input_vcd $vcd -scope $scope
}
