source [file dirname [file normalize [info script]]]/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(PLACE_DIR)

# One corner a session, as sign-off times it, so generated clocks take no latency from the other.
read_timing_views $corner
read_db $out_dir/$design_name.place.odb
read_constraints $::env(MODE_SDC)
set_layer_parasitics
estimate_parasitics -placement

# SETUP AND HOLD
set report $out_dir/timing_${mode}_$corner.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

# PORT CLOCK NET
# The SDC's 5 fF port load is part of this figure.
set port_net [get_nets -of_objects [get_ports clk_pix_out]]
set port_net_load [get_property $port_net capacitance]
set out [open $report a]
puts $out [format "clk_pix_out pin net load %.2f fF" $port_net_load]
close $out

# FIGURES
set figures [open $out_dir/timing_${mode}_$corner.txt w]
puts $figures "clk_pix_out_net_ff [format %.2f $port_net_load]"
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.2f [worst_slack -min]]"
puts $figures "hold_tns [format %.2f [total_negative_slack -min]]"
close $figures
