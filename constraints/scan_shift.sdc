# The layout flow reads a copy of this file from its results folder, and finds the shared files
# through CONSTRAINTS_DIR there.
set here [file dirname [info script]]
if {![file exists $here/environment.sdc]} {
    set here $::env(CONSTRAINTS_DIR)
}

source $here/clocks_scan.sdc

# MODE
# Shift runs every flop on test_clk through its domain's clock mux, from its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The mission clocks are held low while the chains shift. Only the pixel mux and its own reset
# synchronisers see them directly, and none of those flops is in a chain.
set_case_analysis 0 [get_ports {clk_core clk_cam clk_pix_a clk_pix_b}]

source $here/environment.sdc

# PORTS
# Every port is timed against test_clk in shift, with 30% of its period outside.
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival test_clk]
set shift_inputs [get_ports -filter "direction == input" {cam_* pose_* disp_* scan_in[*]}]
set_input_delay {*}$test_clock -max 3000 $shift_inputs
set_input_delay {*}$test_clock -min 0 $shift_inputs
set_output_delay {*}$test_clock -max 3000 [all_outputs]
set_output_delay {*}$test_clock -min 0 [all_outputs]

source $here/resets.sdc
