source [file join [file dirname [info script]] common.tcl]

read_libraries
read_layouts
read_verilog $::env(NETLIST)
link_design $design

source $flow_dir/$design/floorplan.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl
source $flow_dir/$design/pdn.tcl
check_supplies -floorplanning

set_signal_layers
save_stage 1_floorplan
