source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
read_constraints $::env(FUNC_SDC)
set_supply_layer_rc
set_dont_use $dont_use_cells
steer_power

# The crossbar and rotator are wire-bound. A site of room beside every cell
# spreads them enough for the router above the macro pairs, where the global
# route of the placed block had 949 gcell edges over capacity without it and
# 369 with it.
set_placement_padding -global -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

# SPARE CELLS
# Placed after stitching, so that no spare flop joins a chain.
source $flow_dir/$design/spares.tcl
place_spare_cells
global_connect
check_endpoints $func_untimed_endpoints

save_stage 2_place_global
