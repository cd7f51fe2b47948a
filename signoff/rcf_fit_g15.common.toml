# Dervock-RCF fit partition, 1.5 GHz grade: settings of the grade's sign-off
# configurations, as rcf_fit.common.toml has them for release 1.1, with the
# grade's clock and port budget given to the constraints as variables.
# Paths use the $build entry of the including configuration.
design = "designs/rcf_fit.json"

# Memories
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# Modes
# The constraints take the grade's period and outside share from these
# variables (flow/grades/g15.mk holds the same values for the flow).
[[mode]]
name = "func"
sdc = ["constraints/rcf_fit/func.sdc"]
vars = { RCF_CLK_PERIOD = "666.6", RCF_FIT_OUTSIDE_PCT = "55" }

[[mode]]
name = "shift"
sdc = ["constraints/rcf_fit/shift.sdc"]
vars = { RCF_FIT_OUTSIDE_PCT = "55" }

[[mode]]
name = "bist"
sdc = ["constraints/rcf_fit/bist.sdc"]
vars = { RCF_CLK_PERIOD = "666.6", RCF_FIT_OUTSIDE_PCT = "55" }

# Port budgets
# Every pin faces the top's spine and meets a register inside. At the grade
# the top takes 55% of the period outside and the partition keeps 45%, the
# 300 ps that it kept at release 1.1 (runs/017_g15_baseline.rst).
[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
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
