source [file join [file dirname [info script]] common.tcl]

open_stage 2_place_global
read_constraints $::env(FUNC_SDC)
steer_power
set_supply_layer_rc
set_dont_use $dont_use_cells

# The repair builds the scan enable's buffer tree and mends slew, load and
# fanout before the cells are legalized.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 3_place
