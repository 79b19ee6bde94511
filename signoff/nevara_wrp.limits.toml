kind = "block"
kit = "asap7"

# planned size at LANES = 2: the 50,000-cell estimate corrected by synthesis of the full RTL
# (about 102,000 cells); the size check allows 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# added to each SRAM's own Liberty power, so the drop is analysed at more than the
# 6 mW per SRAM that the specification assumes
[power]
macro_mw.fakeram7_256x256 = 6.0

# CLOCKS: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func_120", "func_90"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["clk_cam"]
modes = ["func_120", "func_90"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_pix_a"]
modes = ["func_120", "func_90"]
period_ns = 4.166667
uncertainty_ns = [0.008, 0.125]

[[timing.clock]]
name = ["clk_pix_b"]
modes = ["func_120", "func_90"]
period_ns = 5.555556
uncertainty_ns = [0.008, 0.166667]

[[timing.clock]]
name = ["clk_pix", "clk_pix_out"]
modes = ["func_120"]
period_ns = 4.166667
uncertainty_ns = [0.008, 0.125]

[[timing.clock]]
name = ["clk_pix", "clk_pix_out"]
modes = ["func_90"]
period_ns = 5.555556
uncertainty_ns = [0.008, 0.166667]

[[timing.clock]]
name = ["test_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS: budgets by interface and mode
[[timing.port]]
name = ["cam_*"]
modes = ["func_120", "func_90"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["pose_*"]
modes = ["func_120", "func_90"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["disp_*"]
modes = ["func_120"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

[[timing.port]]
name = ["disp_*"]
modes = ["func_90"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# a neighbouring SoC block drives every input and loads every output
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# peak throughput, two pixels per core cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 2000

# outline frozen with the RTL: 53% starting utilisation over the L, die 419.04 x 308.88 um
[[goal]]
figure = "die_area_um2"
max = 129433.1
