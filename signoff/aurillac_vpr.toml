include = "signoff/aurillac_vpr.limits.toml"
design = "design.json"
patience = 3

# The routed block is the ECO stage's output; -D build=FOLDER judges another
# build of the flow.
[vars]
build = "build/aurillac_vpr"

[files]
synth = "$build/synth.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# PORTS THAT THE LOCKED TABLE LEAVES OUT
# The functional ports keep their functional budgets in shift, and the scan
# and clock ports get the same driver and load as the others.
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_phase*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
load_ff = 5.0

[[timing.port]]
name = ["clk", "clk_reg", "rst_n", "rst_reg_n", "scan_in*", "scan_out*", "scan_phase*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
