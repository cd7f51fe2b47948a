# Dervock-RCF fit partition: settings that the sign-off configurations of the
# frozen layout (rcf_fit.toml) and of the static drop ECO (rcf_fit_eco.toml)
# share. Paths use the $build entry of the including configuration.
design = "designs/rcf_fit.json"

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
