source [file join [file dirname [info script]] common.tcl]

read_layouts
read_def $::env(PICTURE_DEF)

# Cells, macros and pins are shown, without the power grid and the signal
# wires, which would hide the cells of a routed layout.
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 600 $::env(PICTURE)
}
gui::show draw_picture false
