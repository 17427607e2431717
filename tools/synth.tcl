# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Slow corner, RVT and LVT. RVT comes first because the first file sets the
# units (ps, fF), and the macros' Liberty (ns, pF) comes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*]]
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# CELLS
# Flops must map to DFFHQNx1 or x2, which the flow swaps for their scan twins,
# so the x3 and the Q-output x4 are barred. Scan flops, latches and clock gates
# come only from the RTL and the flow. The fractional sizes are barred as in
# the platform, to ease pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx3* DFFL* SDF* DHL* DLL* ICG*}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that equivalence
# and the register-level checks pair them, and scan counts stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top aurillac_vpr $sources
link_design aurillac_vpr

# Clock gates of the RTL stay, always-enabled ones too, and so do the cells
# of the clock mux and the reset synchronizers' flops.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_macro_*_icg]
set_dont_touch [get_cells -hierarchical *u_clock_mux.*]
set_dont_touch [get_cells {u_core_reset.* u_reg_reset.*}]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/synth_stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 50 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt

# WORST SLACK BY UNIT
# Register data pins are grouped by their top-level instance, with lane and
# slice copies taken together.
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set unit [regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {[*]}]
  if {![string match *.* $name]} {
    set unit top
  }
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  lassign [expr {[dict exists $worst $unit] ? [dict get $worst $unit] : {1e30 0 0}}] least count failing
  dict set worst $unit [list [expr {min($least, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
}
set report [open $out_dir/synth_units.txt w]
puts $report [format "%-24s %10s %10s %10s" unit endpoints failing "worst ps"]
dict for {unit figures} $worst {
  lassign $figures least count failing
  puts $report [format "%-24s %10d %10d %10.1f" $unit $count $failing $least]
}
close $report
