source [file join [file dirname [info script]] backend.tcl]

# The routed stage and the folder of the views can be moved, so that the ECO
# stage writes views of its own.
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "$build_dir/5_route.odb"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
file mkdir $view_dir $view_dir/reports

# CONSTRAINTS OF ONE MODE
# A mode's SDC is read into the routed block after its parasitics, as
# sign-off reads it, and written back with each port budget tied to a
# register of this layout. A mode takes a session of its own, because an
# input delay with a reference pin can't be replaced.
if {[info exists ::env(VIEW_MODE)] && ![info exists ::env(VIEW_CORNER)]} {
  set mode $::env(VIEW_MODE)
  read_corner_libraries {slow fast}
  read_db $view_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $view_dir/final_${corner}.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/final_${mode}.sdc
  exit
}

# TIMING VIEW OF ONE MODE AND CORNER
# Each Liberty view is written in a session that holds only its corner, so a
# view never takes another corner's clock-to-output. The port drivers are
# left out, because the model would count them into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  read_corner_libraries [list $corner]
  read_db $view_dir/final.odb
  set source [open $view_dir/final_${mode}.sdc]
  set constraints [open $view_dir/final_${mode}_${corner}_model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
  read_sdc $view_dir/final_${mode}_${corner}_model.sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/final_${corner}.spef
  write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design \
    $view_dir/final_${mode}_${corner}.lib
  exit
}

open_built_stage $routed_stage
source $flow_dir/$design/clock.tcl

# LAYOUT AND NETLIST
write_db $view_dir/final.odb
write_def $view_dir/final.def
write_verilog -remove_cells $physical_cells $view_dir/final.v
write_sdc $view_dir/final.sdc

# ABSTRACT
# The writer blocks every layer in use over the whole outline, the implants
# and the supply layers too. Signals use M1 to M7 alone, so the abstract
# blocks only those, and the supply pins, which hold the M9 straps, get the
# M8 straps as well.
write_abstract_lef -bloat_occupied_layers $view_dir/reports/final_occupied.lef
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set block [ord::get_db_block]
set source [open $view_dir/reports/final_occupied.lef]
set abstract [open $view_dir/final.lef w]
set pin ""
set layer ""
foreach line [split [string trimright [read $source]] "\n"] {
  regexp {^  PIN (\S+)$} $line -> pin
  regexp {^  (OBS)$} $line -> pin
  regexp {^    LAYER (\S+) ;$} $line -> layer
  if {$pin in {VDD VSS} && $line eq "    END"} {
    puts $abstract "      LAYER M8 ;"
    foreach swire [[$block findNet $pin] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          puts $abstract [format "        RECT  %.3f %.3f %.3f %.3f ;" [microns [$box xMin]] \
            [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }
  if {$pin ne "OBS" || $layer in $blocked_layers || ![string match "    *" $line]} {
    puts $abstract $line
  }
}
close $source
close $abstract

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
