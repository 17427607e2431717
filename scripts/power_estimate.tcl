source flow/lib/backend.tcl

set out_dir $::env(POWER_OUT)
file mkdir $out_dir/power $out_dir/activity

# TYPICAL CORNER
# Power is judged at TT, as sign-off does, so this session reads the TT
# views of the same cells.
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
define_corners typical
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built [expr {$::env(POWER_TREE) ? 1 : 0}]
read_sdc $::env(FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_supply_layer_rc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
puts [tool_workload_activity $::env(POWER_VCD) $::env(POWER_SCOPE)]

# TABLES
# The same columns as sign-off's power table, and each pin's toggle rate and
# duty.
set table [open $out_dir/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set activity [open $out_dir/activity/activity.tsv w]
puts $activity "pin\tdensity\tduty"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  if {[regexp {^(DFF|SDF|DLL|ICG)} [get_property $inst ref_name]]} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      lassign [get_property $pin activity] density duty
      puts $activity [join [list [string map {\\ {} / .} [get_full_name $pin]] $density $duty] \t]
    }
  }
}
close $table
close $activity
write_def $out_dir/layout.def
puts [format "POWER ESTIMATE %.3f mW at TT over the workload" [expr {$total * 1e3}]]
