# Dervock-RCF top level sign-off, frozen layout
include = ["signoff/rcf_top.limits.toml", "signoff/rcf_top.common.toml"]

# Build folder, which -D build=PATH points elsewhere
[vars]
build = "build"

[files]
synth = "$build/rcf_top/synth/rcf_top.v"
def = "$build/rcf_top/eco.def"
gds = "$build/rcf_top/rcf_top.gds"

# The routed partition
[[macro]]
name = "rcf_fit"
lef = "$build/rcf_fit/routed_views/rcf_fit.lef"
gds = "$build/rcf_fit/rcf_fit.gds"
report = "$build/signoff/rcf_fit/report.json"
lib = { slow = "$build/rcf_fit/routed_views/rcf_fit_slow.lib", typical = "$build/rcf_fit/routed_views/rcf_fit_typical.lib", fast = "$build/rcf_fit/routed_views/rcf_fit_fast.lib" }
