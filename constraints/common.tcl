# DERATES
# The macros have a typical Liberty view only, so they take 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

# PORT GROUPS
set lane_inputs [get_ports -filter "direction == input" lane_*]
set lane_outputs [get_ports -filter "direction == output" lane_*]
set issue_inputs [get_ports -filter "direction == input" issue_*]
set issue_outputs [get_ports -filter "direction == output" issue_*]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
