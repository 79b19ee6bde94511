source [file dirname [file normalize [info script]]]/setup.tcl
set_thread_count $route_thread_count
set stage_start [clock seconds]
set out_dir $::env(ROUTE_DIR)

# DESIGN
read_timing_views
read_db $out_dir/$design_name.groute.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_cell_policy
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
set block [ord::get_db_block]

# DETAILED ROUTE
read_guides $out_dir/$design_name.guide
detailed_route -output_drc $out_dir/droute_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
set route_seconds [expr {[clock seconds] - $stage_start}]
check_wiring
set violations [detailed_route_num_drvs]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/$design_name.route.odb
write_def $out_dir/$design_name.route.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_name.spef
read_spef $out_dir/$design_name.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

set wire_length 0.0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength] / double($dbu)}]
  }
}

set figures [open $out_dir/route.txt w]
puts $figures "router_violations $violations"
puts $figures "wire_length_um [format %.0f $wire_length]"
puts $figures "route_seconds $route_seconds"
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.2f [worst_slack -min]]"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures
