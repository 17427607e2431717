# TEST CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Capture holds scan_mode high, and the clock mux passes clk to the register
# domain. scan_en is left free and timed as an input on clk, so that every
# scan enable, the phase counter and each group gate take its change before
# the next clk edge: its rise before the first shift edge of a load and its
# fall before the capture edge. Shift holds it high by case analysis, since
# its ports' functional budgets would otherwise be timed into the scan flops'
# data inputs, which shift never selects.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# LANE PORTS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 350 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 350 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# ISSUE PORT
set_input_delay {*}$outside -max 450 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 450 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# REGISTER PORT
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 8000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out* scan_phase*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* scan_phase*}]

# RESETS
# The reset pins stay asynchronous in the test modes, where they bypass the
# synchronizers, so each is bounded to 1 ns with hold cut.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
