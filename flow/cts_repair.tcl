source [file dirname [file normalize [info script]]]/setup.tcl
set stage_start [clock seconds]
set out_dir $::env(CTS_DIR)

# DESIGN
# The repair reads the tree from its database in a session of its own. In the session that built
# the tree, the clock nets kept the tree builder's own estimates, which put test_clk at the camera
# domain's flops 52 ps early at FF, so the repair passed shift paths that the stage reports, global
# route and sign-off all time 25 to 37 ps short of hold.
read_timing_views
read_db $out_dir/$design_name.tree.odb
set_layer_parasitics
set_cell_policy
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
set_wire_rc -clock -layer [lindex $clock_layers 0]
set block [ord::get_db_block]

# Parasitics come before the constraints, as in sign-off, so that the port budgets take their
# reference register from the arrivals of the finished tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# REPAIR
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
restore_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# OUTPUT
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
set tree_figures [open $out_dir/tree.txt]
set figures [open $out_dir/cts.txt w]
puts $figures "instances [llength [$block getInsts]]"
foreach line [split [string trim [read $tree_figures]] \n] {
  if {[lindex $line 0] eq "tree_seconds"} {
    puts $figures $line
  }
}
close $tree_figures
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.2f [worst_slack -min]]"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures

write_db $out_dir/$design_name.cts.odb
write_def $out_dir/$design_name.cts.def
write_verilog -remove_cells [list $tap_master] $out_dir/$design_name.cts.v
