include = ["signoff/nevara_wrp.limits.toml", "signoff/power_sources.toml", "signoff/nevara_wrp_common.toml"]
design = "design.json"
patience = 3

# The build folder can be another run's, for a check on it alone.
[vars]
build = "build"

[files]
synth = "$build/synth/nevara_wrp.synth.v"
def = "$build/final/nevara_wrp.def"
gds = "$build/final/nevara_wrp.gds"
