source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan_stitch.tcl
set stage_start [clock seconds]
set out_dir $::env(PLACE_DIR)

# DESIGN
read_timing_views
read_db $::env(FLOORPLAN_DIR)/$design_name.floorplan.odb
read_flow_sdc
set_layer_parasitics
set_cell_policy
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global
set global_seconds [expr {[clock seconds] - $stage_start}]

# PIXEL MUX REGISTERS
# The registers that clk_pix_a and clk_pix_b clock directly are the pixel mux's own. They are moved
# two rows below the mux before legalisation, because the placer drew them 64 um south in one
# layout, and that port net (10.8 fF) slowed the mux's input edges unequally, 9 ps of pulse width
# at SS.
set mux_box [[$block findInst u_pix_clk_mux.u_nand_a] getBBox]
set mux_x [$mux_box xMin]
set mux_y [expr {[$mux_box yMin] - 2 * [$mux_box dy]}]
set mux_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_pix_clk_mux[./]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setLocation $mux_x $mux_y
    incr mux_registers
  }
}
if {$mux_registers == 0} {
  error "no register of the pixel mux found"
}
puts "PLACE $mux_registers pixel mux registers moved beside the mux"

# SCAN CHAINS
stitch_scan_chains $out_dir/scan_chains.rpt

# PORT BUFFERS
# Each data, control and scan port, input or output, meets one buffer beside its pin, so that the
# chip sees one known cell behind every port. The tool leaves clock inputs to the trees. Repairs keep
# these buffers, so they come before them and after the chains, which add the scan ports' nets.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer -max_utilization 0

# test_mode drives the fixed cells of the DFT clock muxes, which buffer_ports does not rewire, so
# its buffer goes in by hand.
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# LEGALISE AND REPAIR
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin
restore_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# OUTPUT
set cell_count 0
set slvt_count 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set figures [open $out_dir/place.txt w]
puts $figures "instances [llength [$block getInsts]]"
puts $figures "placed_cells $cell_count"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "slvt_cells $slvt_count"
puts $figures "global_place_seconds $global_seconds"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures

write_db $out_dir/$design_name.place.odb
write_def $out_dir/$design_name.place.def
write_verilog -remove_cells [list $tap_master] $out_dir/$design_name.place.v
write_sdc $out_dir/$design_name.place.sdc
