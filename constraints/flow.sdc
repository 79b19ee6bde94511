# The layout flow reads a copy of this file from its results folder, and finds the shared files
# through CONSTRAINTS_DIR there.
set here [file dirname [info script]]
if {![file exists $here/environment.sdc]} {
    set here $::env(CONSTRAINTS_DIR)
}

# CLOCKS
# The layout is built at 120 Hz, the tighter rate, with test_clk beside the mission clocks.
set pixel_input clk_pix_a
set pixel_other clk_pix_b
set pixel_setup_uncertainty 125
source $here/clocks_func.sdc
source $here/clocks_scan.sdc

# test_mode and scan_en stay free here, so every flop sees test_clk and its mission clock at once
# and shift paths get hold repair. Each domain's clock mux passes only one of them at a time.
set_clock_groups -logically_exclusive -group [get_clocks test_clk] \
    -group [get_clocks {clk_core clk_cam clk_pix_a clk_pix_b clk_pix clk_pix_out}]

source $here/environment.sdc

# PORTS
set display_budget 1900
source $here/ports_func.sdc

# In shift every port counts from test_clk, as the scan_shift constraints set it. The mission ports
# get that budget as well, beside their own, so hold repair also covers the shift-mode paths from
# the camera inputs, whose flops see test_clk later than its mean arrival.
set test_clock [at_mean_arrival test_clk]
set_input_delay {*}$test_clock -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$test_clock -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$test_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0 [get_ports {scan_out[*]}]
set shift_inputs [get_ports -filter "direction == input" {cam_* pose_* disp_*}]
set shift_outputs [get_ports -filter "direction == output" {cam_* pose_* disp_*}]
set_input_delay {*}$test_clock -max 3000 -add_delay $shift_inputs
set_input_delay {*}$test_clock -min 0 -add_delay $shift_inputs
set_output_delay {*}$test_clock -max 3000 -add_delay $shift_outputs
set_output_delay {*}$test_clock -min 0 -add_delay $shift_outputs

source $here/resets.sdc
source $here/crossings_func.sdc
