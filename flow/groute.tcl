source [file dirname [file normalize [info script]]]/setup.tcl
set_thread_count $route_thread_count
set stage_start [clock seconds]
set out_dir $::env(ROUTE_DIR)

# DESIGN
read_timing_views
read_db $::env(CTS_DIR)/$design_name.cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_cell_policy
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
set block [ord::get_db_block]

# GLOBAL ROUTE
foreach {layer share} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -guide_file $out_dir/$design_name.guide \
  -congestion_report_file $out_dir/congestion.rpt \
  -allow_congestion -verbose
set route_seconds [expr {[clock seconds] - $stage_start}]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# OUTPUT
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
set figures [open $out_dir/groute.txt w]
puts $figures "instances [llength [$block getInsts]]"
puts $figures "route_seconds $route_seconds"
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.2f [worst_slack -min]]"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures

write_guides $out_dir/$design_name.guide
write_db $out_dir/$design_name.groute.odb
write_def $out_dir/$design_name.groute.def
