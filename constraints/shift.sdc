# TEST CLOCK
create_clock -name clk -period 2500 [get_ports clk]

# MODE
# Shift holds both test controls high. The clock mux then passes clk to the
# register domain, and the macro clock gates stay closed. scan_en is high
# through every shift edge of a load. Its rise before the first shift edge
# and its fall before the capture edge are timed in capture, where it is
# free, against the same clk edges at the same endpoints.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# GROUP CLOCKS
# In shift the gates of group g pass only test clock cycle g of every four, so
# each group clock is generated on its gates' outputs from master edges 2g+1,
# 2g+2 and 2g+9, with a 10 ns period. No two groups share an edge.
create_generated_clock -name clk_shift0 -source [get_ports clk] -edges {1 2 9} [get_pins *group0.u_icg/GCLK]
create_generated_clock -name clk_shift1 -source [get_ports clk] -edges {3 4 11} [get_pins *group1.u_icg/GCLK]
create_generated_clock -name clk_shift2 -source [get_ports clk] -edges {5 6 13} [get_pins *group2.u_icg/GCLK]
create_generated_clock -name clk_shift3 -source [get_ports clk] -edges {7 8 15} [get_pins *group3.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] common.tcl]

# SCAN CHAINS
# Chain c shifts on the clock of group c / 4.
set outside [at_mean_arrival clk_shift0]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set outside [at_mean_arrival clk_shift1]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set outside [at_mean_arrival clk_shift2]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set outside [at_mean_arrival clk_shift3]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# SHIFT PHASE
# The phase counter runs on the ungated test clock.
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 2000 [get_ports scan_phase*]
set_output_delay {*}$outside -min 0 [get_ports scan_phase*]

# LANE, ISSUE AND REGISTER PORTS
# These hold their functional budgets on the test clock.
set_input_delay {*}$outside -max 350 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 350 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
set_input_delay {*}$outside -max 450 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 450 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# RESETS
# The reset pins stay asynchronous in the test modes, where they bypass the
# synchronizers, so each is bounded to 1 ns with hold cut.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
