# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl

set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
lappend slow_libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

set thread_count 8

# Repair may use SLVT. The fractional drives are barred for pin access, as in
# the platform. Scan flops and clock gates come only from the RTL and the
# flow, and DFFHQx4 and the falling-edge flops have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}

# Hold repair may also take the kit's delay cells, which the bar above
# covers. An HB1xp67 gives a BUFx2's delay in 80% of its area, and the repair
# mixes them (a third less hold area in a trial on run 23's tree).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 48.0       ;# cells, taps and macros over the core, percent
set aspect_ratio 4.0              ;# width over height

# The outline was solved from these two at RTL freeze and is fixed since then.
set core_rows 299                 ;# 80.730 um
set core_sites 5976               ;# 322.704 um
set core_margin 2.16              ;# die edge to core, on the row and the M4 track grid

set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# MACROS
set stage_macro fakeregfile_64x64
set index_macro fakeregfile_128x64
set index_macro_order {*index_low* *index_high*}   ;# lanes 0 to 3 west, 4 to 7 east
set macro_pin_layer M4
set macro_access_layer M5         ;# the router drops onto the pins from it
set macro_halo_pin_side 2.16      ;# room for pin escapes and input buffers
set macro_halo_row 0.54           ;# above or below, toward the rows
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_length 14.0           ;# shorter row pieces get no tap, so they are blocked

# PINS
set pin_layer_horizontal_edge M5  ;# north and south edges
set pin_layer_vertical_edge M4    ;# east and west edges
set pin_table [file join [file dirname [info script]] pins.csv]   ;# release 1.1's pins, from scripts/pin_table.py

# POWER GRID
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 2.70                 ;# denser than the platform's 5.4, for the drop in the rails
set m5_macro_pitch 1.08            ;# twice the core density over macros, for the drop at their supply pins
set m6_width 0.288
set top_strap_width 2.0           ;# the most that the M8 and M9 width rules allow
set top_strap_pitch 6.25          ;# a VDD and a VSS strap, an eighth of the bump pitch
set stack_cut_pitch 0.078         ;# V5 to V7 of the M5 to M8 stacks, for the V6 spacing rule
set stack_cut_rows 8              ;# a pad of 7 x 78 + 32 + 2 x 11 = 600 nm, under M6's 640 nm
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3          ;# kohm per um, which the platform leaves out
set m9_resistance 8.9e-3

# ROUTING
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set supply_layers {M1 M2 M5 M6 M8 M9}

# PLACEMENT
set place_density 0.55
set place_padding 1               ;# sites counted right of each cell in global placement

# The functional constraints leave the chains untimed, so the scan input of
# each chain's first flop is the one endpoint that they do not time.
set func_untimed_endpoints {*/SI}

# SPARE CELLS
# A cluster of each kind and count, on a grid that splits the core into
# equal cells with a cluster at the centre of each. A column that touches
# the congested strip keeps only the listed rows (counted from 0 at the
# south).
set spare_prefix spare
set spare_cluster {
  SDFHx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND4x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_columns 8                                   ;# 40.3 um apart
set spare_rows 4                                      ;# 20.2 um apart
set spare_congested_strip {200 220}                   ;# um, x range of run 17's congested gcells
set spare_congested_rows {1 3}
set spare_strip_reach 10                              ;# um, a column this close to the strip is thinned
set spare_reach 45.0                                  ;# um, farthest row site from a cluster centre

# DECOUPLING CELLS
# Gaps of two rows in every three take decap cells, largest first; the third
# row keeps its gaps for the ECO round and later base-layer fixes.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_prefix DECAP_
set decap_free_row 3              ;# every third row is left free
set decap_clear_south 10.0        ;# um, the lane ports' buffers and hold cells need the room

# SCAN
set scan_chains 16
set scan_groups 4
set scan_gate_pattern {group([0-9]+)\W*u_icg$}
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage {sync\.stage1(\W|$)}   ;# never the last flop of a chain
set chain_balance 1.02            ;# longest chain over the shortest
set group_balance 1.015           ;# largest scan group over the smallest
set scan_column_width 6.0         ;# column width of the serpentine chain order

# POWER AND IR DROP
set supply_voltage 0.63
set bump_pitch 50.0
set bump_pad 16.0
set macro_power_mw [dict create fakeregfile_64x64 2.0 fakeregfile_128x64 2.5]
set default_activity 0.2
set ir_limit_pct 2.4
