source [file join [file dirname [info script]] backend.tcl]

read_corner_libraries {slow fast}
read_db $build_dir/3_place.odb
read_sdc $::env(FUNC_SDC)
set_supply_layer_rc
set_dont_use $dont_use_cells
steer_power
source $flow_dir/$design/clock.tcl

# CLOCK TREE
# The platform prices clock wires at about 51 ohm/um. The tree routes on M5
# and above, so it is built with M5's values.
set_wire_rc -clock -layer $clock_wire_layer
detach_macro_clocks
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr full \
  {*}[tool_clock_tree_options $clock_max_skew]
hang_macro_clocks $build_dir/reports/4_cts_macro_clocks.rpt

# PORT DELAYS
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# scan_en is held by case analysis in the functional constraints, so its
# buffer tree is repaired with the case ports included.
repair_design {*}[tool_repair_design_options]
report_buffer_tree $scan_enable_port
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# SPARE FLOPS AND CLOCK RULE
source $flow_dir/$design/spares.tcl
protect_spare_flops
assign_clock_rule

# REPORTS
estimate_parasitics -placement
set report $build_dir/reports/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source $::env(SCRIPTS_DIR)/clock_report.tcl
write_clock_report $build_dir/reports/4_cts_clock.rpt
report_stage_slack 4_cts $build_dir/reports/4_cts_summary.rpt

save_stage 4_cts
