# Dervock-RCF fit partition sign-off, 1.5 GHz grade
include = ["signoff/rcf_fit_g15.limits.toml", "signoff/rcf_fit_g15.common.toml"]

# Build folder of the grade, which -D build=PATH points elsewhere
[vars]
build = "build/g15"

[files]
synth = "$build/rcf_fit/synth/rcf_fit.v"
def = "$build/rcf_fit/eco.def"
gds = "$build/rcf_fit/rcf_fit.gds"
