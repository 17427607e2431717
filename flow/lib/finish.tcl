source [file join [file dirname [info script]] backend.tcl]

# The routed stage and the folder of the views can be moved, so that the ECO
# stage writes views of its own.
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "$build_dir/5_route.odb"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
file mkdir $view_dir $view_dir/reports

# TIMING VIEW OF ONE CORNER
# Each corner's Liberty is written in a session that holds only that
# corner, so a view never takes another corner's clock-to-output. The port
# drivers are left out, because the model would count them into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_corner_libraries [list $corner]
  read_db $view_dir/final.odb
  set source [open $view_dir/final.sdc]
  set constraints [open $view_dir/final_${corner}_model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
  read_sdc $view_dir/final_${corner}_model.sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/final_${corner}.spef
  write_timing_model -library_name ${design}_${corner} -cell_name $design $view_dir/final_${corner}.lib
  exit
}

open_built_stage $routed_stage
source $flow_dir/$design/clock.tcl

# LAYOUT AND NETLIST
write_db $view_dir/final.odb
write_def $view_dir/final.def
write_verilog -remove_cells $physical_cells $view_dir/final.v
write_sdc $view_dir/final.sdc
write_abstract_lef -bloat_occupied_layers $view_dir/final.lef

# PARASITICS
extract_corners $view_dir/final

# REPORTS
set report $view_dir/reports/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source $::env(SCRIPTS_DIR)/clock_report.tcl
write_clock_report $view_dir/reports/final_clock.rpt
report_stage_slack final $view_dir/reports/final_summary.rpt
