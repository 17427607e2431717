include = ["signoff/aurillac_vpr.limits.toml", "signoff/power.toml"]
design = "design.json"
patience = 3

# The routed block is the whole flow of the RTL through its ECO round and
# the final mend. Release 1.3, whose ports, pins and outline it keeps, is rebuilt by
# make from its commit. -D build=FOLDER judges another build of the flow,
# and -D start=FOLDER another start.
[vars]
build = "build/aurillac_vpr"
start = "build/release_1.3/build/aurillac_vpr"

[files]
synth = "$build/synth.v"
def = "$build/mend/final.def"
gds = "$build/mend/final.gds"

# RELEASE 1.3 AS THE START
# The respin keeps the ports, pins, pin order and outline of release 1.3, so
# that the chip takes it without a change at its boundary.
[frozen]
start = "$start/eco_status/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# FAULTS OF THE ILLEGAL ISSUE FLAG
# Each patch takes one term of STATUS[3], or its clear, out of the RTL, and
# the bench must fail on it.
[[fault]]
name = "flag_without_reserved_op"
build = "patch -p1 -s < tests/faults/drop_illegal_op.patch"
fails = "bench"

[[fault]]
name = "flag_without_gatherei16"
build = "patch -p1 -s < tests/faults/drop_illegal_gather.patch"
fails = "bench"

[[fault]]
name = "flag_without_misaligned"
build = "patch -p1 -s < tests/faults/drop_misaligned.patch"
fails = "bench"

[[fault]]
name = "flag_without_clear"
build = "patch -p1 -s < tests/faults/drop_reset_clear.patch"
fails = "bench"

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

# scan_en settles 2 ns ahead of the clk edge after its change: the first
# shift edge of a load, and the capture edge after the last shift. Shift
# holds it high.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 8.0]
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_q", "u_regs.core_ack"]
reason = "the register request enters clk and the core's acknowledge enters clk_reg through two-flop synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "rst_n asserts asynchronously and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
reason = "rst_reg_n asserts asynchronously and is released through the register-domain reset synchronizer"

# Assertion of rst_n clears the synchronizer's second stage at once, so the
# core reset reaches every synchronous reset and clock-gate enable without a
# clk edge. rst_n is held low for at least two edges, so a register that the
# reset clears and samples it late is cleared at the next. This does not hold
# for a register that the reset leaves alone: those that load on it through
# logic are listed with their reasons in scripts/reset_loads.toml (make
# reset_loads), and the register access takes it from rst_q.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous assertion through the reset synchronizer's clear, taken late by a register that it clears and cleared at the next edge, and taken by no other register but the listed fields of cleared valid bits and rst_q; release is synchronous"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_q", "u_regport.wdata_q", "u_regport.addr_q"]
reason = "held stable while the request is high; the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "held stable while the core's acknowledge is high; taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["u_test_clock.phase"]
reason = "the shift phase counter is held at 0 while scan_en is low, so it never changes in functional or capture mode"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "rst_reg_n"]
reason = "in the test modes both reset pins bypass their synchronizers, and the tester changes them only between captures"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the group 3 chains enter the register domain's clock tree"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable fields of the register map are at most two bits wide, and the upper bits of a write are ignored"
