source [file join [file dirname [info script]] backend.tcl]

# Hold of one test mode at one corner, on the routed views. The other stages
# time the functional mode alone, where scan_en is held low, no scan input is
# timed and the register domain runs on its own clock. The ends that miss are
# listed for the ECO round with their slack in ps.
set mode $::env(SCAN_MODE_NAME)
set corner $::env(SCAN_CORNER)
set eco_dir $build_dir/eco
file mkdir $eco_dir $eco_dir/reports
read_corner_libraries [list $corner]
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SCAN_MODE_SDC)
set_propagated_clock [all_clocks]
set_supply_layer_rc
read_spef -corner $corner $build_dir/final_${corner}.spef

with_output_to_variable text {report_checks -path_delay min -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -format end}
set list [open $eco_dir/scan_hold_${mode}_${corner}.txt w]
set misses 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
    puts $list "$pin $slack"
    incr misses
  }
}
close $list
puts "SCAN HOLD $mode $corner: [sta::worst_slack -min] ps worst, $misses ends miss"
report_checks -path_delay min -group_path_count 5 -digits 1 > $eco_dir/reports/scan_hold_${mode}_${corner}.rpt
