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
restore_port_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# DECAP
# Every free gap of at least one DECAPx1 in the SRAM channels, around the clock roots and over the
# lanes is filled with decap before detailed routing, because decap placed after the wires can break
# M1 spacing to them. The whole core is filled first and the cells outside the regions are removed.
set decap_regions {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach group [lsort -unique [lmap ram $sram_boxes {regsub {g_parity.*} [lindex $ram 0] {}}]] {
  set pair {}
  foreach ram $sram_boxes {
    if {[string first $group [lindex $ram 0]] == 0} {
      lappend pair $ram
    }
  }
  lassign [lindex $pair 0] -> x0 y0 x1 y1
  lassign [lindex $pair 1] -> x2 y2 x3 y3
  lappend decap_regions [list [expr {min($x1, $x3)}] [expr {max($y0, $y2)}] \
    [expr {max($x0, $x2)}] [expr {min($y1, $y3)}]]
}

set dbu [$block getDbUnitsPerMicron]
set root_half [expr {round($decap_root_half_width * $dbu)}]
foreach inst [$block getInsts] {
  if {![regexp $decap_root_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend decap_regions [list [expr {$x - $root_half}] [expr {$y - $root_half}] \
    [expr {$x + $root_half}] [expr {$y + $root_half}]]
}

set lane_x {}
set lane_y {}
foreach inst [$block getInsts] {
  if {[string match $decap_lane_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend lane_x $x
    lappend lane_y $y
  }
}
set lane_x [lsort -integer $lane_x]
set lane_y [lsort -integer $lane_y]
set low [expr {int([llength $lane_x] * $decap_lane_share_out)}]
set high [expr {[llength $lane_x] - 1 - $low}]
lappend decap_regions [list [lindex $lane_x $low] [lindex $lane_y $low] [lindex $lane_x $high] [lindex $lane_y $high]]

# Plain fill completes gaps that no decap fits, and is taken out again until after routing.
filler_placement [concat $decap_masters $fill_masters]
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    continue
  }
  if {[$master getName] ni $decap_masters} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach region $decap_regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr decap_count
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
puts [format "DECAP %d cells, %.1f um2 in %d regions" $decap_count $decap_area [llength $decap_regions]]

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
puts $figures "decap_cells $decap_count"
puts $figures "decap_area_um2 [format %.1f $decap_area]"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures

write_guides $out_dir/$design_name.guide
write_db $out_dir/$design_name.groute.odb
write_def $out_dir/$design_name.groute.def
