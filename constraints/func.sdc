# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER PORT CLOCK
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# MODE
# Functional mode holds both test controls low, which selects clk_reg at the clock mux.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# CLOCK DOMAIN CROSSINGS
# clk and clk_reg are asynchronous. The request, the acknowledge and the
# address and data that they qualify each cross within one core period, and
# hold is not checked because the synchronizers take any arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# RESETS
# Both reset pins assert asynchronously at their synchronizers, which retime
# the release, so each pin is bounded to one core period with hold cut.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# SCAN PORTS
# The scan ports are static in functional mode, where scan_en is low and the
# phase counter holds 0, so they are bounded like asynchronous pins to one
# core period, with hold cut.
set_max_delay 1000 -from [get_ports scan_in*]
set_max_delay 1000 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports {scan_out* scan_phase*}]

# In shift the phase outputs must be valid 500 ps after the 400 MHz test
# clock's edge at the mean arrival, about 750 ps after the clock pin at SS.
# They are bounded here to 700 ps from the clock pin, so that repair on the
# functional constraints keeps the path within the shift budget.
set_max_delay 700 -to [get_ports scan_phase*]
