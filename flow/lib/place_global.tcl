source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
read_constraints $::env(FUNC_SDC)
set_supply_layer_rc
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
global_connect
check_endpoints $func_untimed_endpoints

save_stage 2_place_global
