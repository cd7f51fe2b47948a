# Dervock-RCF fit partition sign-off
include = "signoff/rcf_fit.limits.toml"
design = "designs/rcf_fit.json"

# Build folder, which -D build=PATH points elsewhere
[vars]
build = "build"

[files]
synth = "$build/rcf_fit/synth/rcf_fit.v"
def = "$build/rcf_fit/eco.def"
gds = "$build/rcf_fit/rcf_fit.gds"

# Memories
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rcf_fit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcf_fit/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rcf_fit/bist.sdc"]

# Port budgets
# Every pin faces the top's spine and meets a register inside, so the top
# takes 60% of the period outside and the partition keeps 40%.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition carries test_mode for a uniform scan interface, and none of its registers uses it"

# Power
[power]
workload = "test=virus"
