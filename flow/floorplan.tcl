source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan_swap.tcl
set stage_start [clock seconds]
set out_dir $::env(FLOORPLAN_DIR)

# DESIGN
read_cell_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design_name
read_flow_sdc
set_layer_parasitics
set_cell_policy

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The L is sized on the cell area after the scan swap, because the twins are larger.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set l_area [expr {($cell_area + $macro_area) / $target_utilisation}]
set box_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set core_width [snap [expr {sqrt($l_area / $box_share * $outline_aspect)}] $outline_grid]
set core_height [snap [expr {$core_width / $outline_aspect}] $outline_grid]
set notch_width [snap [expr {$core_width * $notch_width_share}] $outline_grid]
set notch_height [snap [expr {$core_height * $notch_height_share}] $outline_grid]
puts [format "OUTLINE derived core %.2f x %.2f um, notch %.2f x %.2f um" \
  $core_width $core_height $notch_width $notch_height]

# The outline is frozen with the RTL, so that a new synthesis cannot move the block's edges. The
# floorplan check still holds the starting utilisation to its target.
if {[llength $frozen_outline]} {
  lassign $frozen_outline core_width core_height notch_width notch_height
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x0 [expr {$core_x1 - $notch_width}]
set notch_y0 [expr {$core_y1 - $notch_height}]
set l_core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set start_utilisation [expr {($cell_area + $macro_area) / $l_core_area}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# NOTCH
# Hard on every layer out to the die edge, so no cell, row, strap or wire can enter it.
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
set notch_box [list [um $notch_x0] [um $notch_y0] [um $die_width] [um $die_height]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Rows that cross the notch are cut back to its west edge. So is the row just below it, whose
# upper rail would lie on the notch edge and be cut away.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {[$box yMax] <= [lindex $notch_box 1] - $row_height || [$box xMax] <= [lindex $notch_box 0]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([lindex $notch_box 0] - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

puts [format "OUTLINE die %.2f x %.2f um, core %.2f x %.2f um, notch %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height $notch_width $notch_height]
puts [format "OUTLINE cells %.1f um2 with scan twins, macros %.1f um2, L core %.1f um2, utilisation %.2f%%" \
  $cell_area $macro_area $l_core_area [expr {100 * $start_utilisation}]]

# MACROS, GRID, PINS
source $flow_dir/macros.tcl
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# SCAN
swap_scan_flops
global_connect

# OUTPUT
set figures [open $out_dir/floorplan.txt w]
foreach {key value} [list \
    die_width_um $die_width die_height_um $die_height \
    core_x0_um $core_x0 core_y0_um $core_y0 core_x1_um $core_x1 core_y1_um $core_y1 \
    notch_x0_um $notch_x0 notch_y0_um $notch_y0 \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    l_core_area_um2 [format %.1f $l_core_area] utilisation_pct [format %.2f [expr {100 * $start_utilisation}]] \
    scan_flops $scan_swap_count kept_flops [llength $scan_kept] \
    run_seconds [expr {[clock seconds] - $stage_start}]] {
  puts $figures "$key $value"
}
close $figures
write_db $out_dir/$design_name.floorplan.odb
write_def $out_dir/$design_name.floorplan.def
write_verilog $out_dir/$design_name.floorplan.v
