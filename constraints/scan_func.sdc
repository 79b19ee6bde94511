# SCAN PORTS
# Until the chains are stitched scan_in drives nothing and scan_out is tied low. Once they are,
# scan_in reaches only scan inputs that scan_en holds off, and scan_out shows the last flop of a
# chain that nothing samples in mission mode. Both are then bounded to one core period like
# asynchronous pins, without a hold check. scan_shift gives them their budgets on test_clk.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]} {
    set_max_delay 888.889 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 888.889 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
