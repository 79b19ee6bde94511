include = ["signoff/nevara_wrp.limits.toml", "signoff/power_sources.toml", "signoff/nevara_wrp_common.toml"]
name = "nevara_wrp-1.1"
design = "$build/eco/src/design.json"
patience = 3

# Release 1.1 is an ECO on release 1.0's routed database. The build folder can be another run's,
# for a check on it alone.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/nevara_wrp.synth.v"
def = "$build/eco/final/nevara_wrp.def"
gds = "$build/eco/final/nevara_wrp.gds"

[frozen]
start = "$build/final/nevara_wrp.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a functional ECO on release 1.0's routed database, which keeps the block's ports, pins, pin order and outline for the SoC top"
