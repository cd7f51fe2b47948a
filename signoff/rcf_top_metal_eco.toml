# Dervock-RCF top level sign-off, metal-only ECO
# Release 1.1's ECO level, built at commit 249b79c; release 1.2's build has no ECO level.
# The ECO fills the supply via arrays between the top's M7 and the M6 below
# it, over the partitions' power pins and over the top's own grid, and
# changes no cell and no other layer (eco/README.rst). The partitions are the
# partition's ECO layout. It starts from the static drop ECO's top, which the
# sign-off configuration rcf_top_eco.toml judges.
include = ["signoff/rcf_top.limits.toml", "signoff/rcf_top.common.toml"]

# Build folder, which -D build=PATH points elsewhere
[vars]
build = "build"

[files]
synth = "$build/rcf_top/synth/rcf_top.v"
def = "$build/rcf_top/metal_eco.def"
gds = "$build/rcf_top/rcf_top_metal_eco.gds"

# The partition after its own ECO
[[macro]]
name = "rcf_fit"
lef = "$build/rcf_fit/ir_eco_views/rcf_fit.lef"
gds = "$build/rcf_fit/rcf_fit_ir_eco.gds"
report = "$build/signoff/rcf_fit_eco/report.json"
lib = { slow = "$build/rcf_fit/ir_eco_views/rcf_fit_slow.lib", typical = "$build/rcf_fit/ir_eco_views/rcf_fit_typical.lib", fast = "$build/rcf_fit/ir_eco_views/rcf_fit_fast.lib" }

# What the ECO keeps
# Every cell, fill included, stays in its place, and every layer but V6
# stays as it was. The new arrays keep the metal of the old ones on M6 and
# M7 (build/rcf_top/reports/metal_eco_changes.rpt), but the check counts an
# array as a shape of its metal layers too, so M6 and M7 are not listed.
[frozen]
start = "$build/rcf_top/ir_eco.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V7", "V8"]
reason = "the specification's hand-off lowers the top's static drop at the partitions' load nodes by a metal-only ECO on release 1.0's final top, which changes V6 alone (doc/specification.rst, Metal-only ECO)"

# Targets of the ECO
# The worse rail's static drop below release 1.0's final top: its release
# run (run 13) gave 1.4697% (10.29 mV) on VDD at u_fit2 and 1.461% (10.22 mV)
# on VSS at u_fit1, each on a partition load node. The command gives the
# worse rail's figure alone, so a worse rail at 1.46% or less puts both
# below their own.
[[goal]]
figure = "ir_drop_pct"
max = 1.46

# Metal only: no cell added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
