# Aurillac-VPR sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the slide workload's power is 2.4% at the workload's own power
ir_drop_pct = 2.4

[timing]
# crossings between clk and clk_reg, and the asynchronous resets
max_delay_ns = 1.0

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# SHIFT: 400 MHz test clock on clk, four staggered 100 MHz group clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# CAPTURE at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# LANE PORTS
[[timing.port]]
name = "lane_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ISSUE PORTS
[[timing.port]]
name = "issue_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# REGISTER PORT
[[timing.port]]
name = "reg_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN PORTS, each on its group's clock in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.5

# back-to-back eight-register slides sustain one beat a cycle
[[goal]]
figure = "bench_slide_group_cycles"
max = 32

# every kind of slide sustains it, far slide-ups among others
[[goal]]
figure = "bench_slide_group_cycles_far"
max = 32

# outline at RTL freeze: 48% starting utilization, about 4:1
[[goal]]
figure = "die_area_um2"
max = 28000
