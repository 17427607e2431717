include = ["signoff/aurillac_vpr.limits.toml", "signoff/power.toml"]
name = "aurillac_vpr-spec_macros"
design = "design.json"
patience = 3

# The macros take their timing from a copy of the kit's Liberty without its
# power groups, which scripts/spec_macro_libs.py writes, so each draws only the
# locked macro power. This configuration serves the drop check alone and is
# run with --only ir. The workload is simulated with the checkout's bench, so
# the checkout must be the commit that built the layout.
[vars]
build = "build/aurillac_vpr"
macro_views = "build/aurillac_vpr/spec_macros"

[files]
synth = "$build/synth.v"
def = "$build/mend/final.def"
gds = "$build/mend/final.gds"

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
lib = "$macro_views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]
lib = "$macro_views/fakeregfile_128x64.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
