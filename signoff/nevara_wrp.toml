include = "signoff/nevara_wrp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nevara_wrp.synth.v"
def = "build/final/nevara_wrp.def"
gds = "build/final/nevara_wrp.gds"

# MODES
[[mode]]
name = "func_120"
sdc = ["constraints/func_120.sdc"]

[[mode]]
name = "func_90"
sdc = ["constraints/func_90.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[routing]
top_layer = "M7"
