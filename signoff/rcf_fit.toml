# Dervock-RCF fit partition sign-off, frozen layout
include = ["signoff/rcf_fit.limits.toml", "signoff/rcf_fit.common.toml"]

# Build folder, which -D build=PATH points elsewhere
[vars]
build = "build"

[files]
synth = "$build/rcf_fit/synth/rcf_fit.v"
def = "$build/rcf_fit/eco.def"
gds = "$build/rcf_fit/rcf_fit.gds"
