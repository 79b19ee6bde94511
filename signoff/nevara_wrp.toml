include = ["signoff/nevara_wrp.limits.toml", "signoff/power_sources.toml", "signoff/nevara_wrp_common.toml"]
name = "nevara_wrp-1.2"
design = "design.json"
patience = 3

# The build folder can be another run's, for a check on it alone.
[vars]
build = "build"

[files]
synth = "$build/synth/nevara_wrp.synth.v"
def = "$build/final/nevara_wrp.def"
gds = "$build/final/nevara_wrp.gds"

[frozen]
start = "$build/release_1_1/build/eco/final/nevara_wrp.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the repaired RTL, which keeps release 1.1's ports, pins, pin order and outline for the SoC top"
