# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# A VDD strap runs a quarter pitch west of each bump column and a VSS strap
# as far east, so a 16 um pad covers a strap of its own net whatever its net.
# The bump rows place the M8 straps the same way. The M6 straps lie in the
# gaps between M8 straps, because a stacked via from M5 to M8 is dropped
# wherever an M6 strap is in its way. Offsets give a strap's centre line.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set first_bump [lindex [bump_sites] 0]
set m9_offset [expr {fmod([lindex $first_bump 0] - $top_strap_pitch / 4.0 - $core_x0 + 100 * $top_strap_pitch, $top_strap_pitch)}]
set m8_offset [expr {fmod([lindex $first_bump 1] - $top_strap_pitch / 4.0 - $core_y0 + 100 * $top_strap_pitch, $top_strap_pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $top_strap_pitch -offset [expr {$m8_offset + $top_strap_pitch / 4.0}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $top_strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $top_strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked vias from M5 to M8 pass M7 without straps there. Their V6 and V7
# cuts would stand closer than the deck allows at the default pitch, and an
# array across the whole M8 strap leaves M6 and M7 pads wider than M6 may be.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# M5 straps over every macro cross its M4 supply pins, which run east to west.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $stage_macro $index_macro] \
  -halo {0.1 0.1 0.1 0.1}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_macro_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows

pdngen
