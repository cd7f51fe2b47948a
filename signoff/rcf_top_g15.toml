# Dervock-RCF top level sign-off, 1.5 GHz grade
include = ["signoff/rcf_top_g15.limits.toml", "signoff/rcf_top_g15.common.toml"]

# Build folder of the grade, which -D build=PATH points elsewhere
[vars]
build = "build/g15"

[files]
synth = "$build/rcf_top/synth/rcf_top.v"
def = "$build/rcf_top/eco.def"
gds = "$build/rcf_top/rcf_top.gds"

# The routed partition of the grade
[[macro]]
name = "rcf_fit"
lef = "$build/rcf_fit/routed_views/rcf_fit.lef"
gds = "$build/rcf_fit/rcf_fit.gds"
report = "$build/signoff/rcf_fit_g15/report.json"
lib = { slow = "$build/rcf_fit/routed_views/rcf_fit_slow.lib", typical = "$build/rcf_fit/routed_views/rcf_fit_typical.lib", fast = "$build/rcf_fit/routed_views/rcf_fit_fast.lib" }
