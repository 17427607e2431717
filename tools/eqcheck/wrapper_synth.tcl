# gatesyn tools/eqcheck/wrapper_synth.tcl OUT_DIR TOP SOURCES..
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*]]
}

# DESIGN
# The macro model is read as logic, its words as registers, so that the
# proof sees what the macro stores and reads.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top -arrays registers $sources
link_design $top
set_dont_touch [get_cells -hierarchical *u_macro_*icg]
set_dont_touch [get_cells -hierarchical *u_macro_icg]

# SYNTHESIS
synthesize -words $out_dir/words.v
write_netlist $out_dir/synth.v
