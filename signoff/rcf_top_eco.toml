# Dervock-RCF top level sign-off, static drop ECO
# Release 1.1's ECO level, built at commit 249b79c; release 1.2's build has no ECO level.
# The ECO adds straps and vias in the hot windows of the top's own cells in
# the frozen layout's drop map, moves clustered leaf clock buffers and routes
# the nets that they cut again (eco/README.rst). The partitions are the
# partition's ECO layout. It starts from the frozen routed top, which the
# sign-off configuration rcf_top.toml judges.
include = ["signoff/rcf_top.limits.toml", "signoff/rcf_top.common.toml"]

# Build folder, which -D build=PATH points elsewhere
[vars]
build = "build"

[files]
synth = "$build/rcf_top/synth/rcf_top.v"
def = "$build/rcf_top/ir_eco.def"
gds = "$build/rcf_top/rcf_top_ir_eco.gds"

# The partition after its own ECO
[[macro]]
name = "rcf_fit"
lef = "$build/rcf_fit/ir_eco_views/rcf_fit.lef"
gds = "$build/rcf_fit/rcf_fit_ir_eco.gds"
report = "$build/signoff/rcf_fit_eco/report.json"
lib = { slow = "$build/rcf_fit/ir_eco_views/rcf_fit_slow.lib", typical = "$build/rcf_fit/ir_eco_views/rcf_fit_typical.lib", fast = "$build/rcf_fit/ir_eco_views/rcf_fit_fast.lib" }

# What the ECO keeps
# Logic, ports, pins, outline, placement and clock tree stay as they are, and
# so do M9 and the bumps on it. Under except: the two leaf clock buffers
# moved apart in the spine's window. The repair round after the reroute also
# added four hold buffers (hold22499 to hold22502) and swapped rebuffer86 to
# low Vt; the check counts them under no kept item (they leave the logic as
# it was and move no placed cell), so they are not listed here
# (build/rcf_top/reports/ir_eco_changes.rpt and logs/ir_eco.log).
[frozen]
start = "$build/rcf_top/eco.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M9"]
except = ["clkbuf_leaf_140__07155_", "clkbuf_leaf_186_clk"]
reason = "the specification's hand-off clears the static-drop hot spots as an ECO on the frozen database, whose RTL and flow stay as they are (doc/specification.rst, Static drop ECO)"

# Targets of the ECO
# Both rails' static drop below the frozen layout's: its whole sign-off run
# gave 1.469% (10.28 mV) on VDD at u_fit2 and 1.461% (10.22 mV) on VSS at
# u_fit1, each on a partition load node. The command gives the worse rail's
# figure alone, so a worse rail at 1.46% or less puts both below their own.
# The ECO's straps over the top's own cells do not reach those nodes
# (doc/specification.rst, Database freeze and static drop ECO), so this goal
# is listed in signoff/pending, and the flat drop of the die stands in.
[[goal]]
figure = "ir_drop_pct"
max = 1.46

# The ECO adds straps and vias and moves buffers; it removes no cell
[[goal]]
figure = "cells_removed"
max = 0
