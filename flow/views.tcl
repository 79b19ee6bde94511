source [file dirname [file normalize [info script]]]/setup.tcl
set out_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_tag(tt) TT                   ;# typical view, for hand-off only
set first_corner [lindex $::env(VIEW_CORNERS) 0]

# DESIGN
# One corner a session, so the fast view gets no clock-to-output from the slow corner. The SDC is a
# copy without set_driving_cell, which would count the port driver into every arc of the model.
read_timing_views $corner
read_db $::env(FINAL_DIR)/$design_name.odb
set ::clock_tree_built 1
read_constraints $out_dir/sdc/$mode.sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
read_spef $::env(ROUTE_DIR)/$design_name.spef

# TIMING MODEL AND CONSTRAINTS
# The constraints are written once a mode, from the first corner's session, with the port drivers
# put back, so that the file holds every constraint that sign-off read. Their port budgets then
# count from the reference pin that this corner picked.
write_timing_model -corner $corner -library_name ${design_name}_${mode}_$corner \
  $out_dir/${design_name}_${mode}_$corner.lib
if {$corner eq $first_corner} {
  read_sdc $out_dir/sdc/drivers.sdc
  write_sdc $out_dir/${design_name}_$mode.sdc
}

# ABSTRACT AND NETLIST
# The notch's blockage and obstructions keep this block's own cells and wires out of it. They are
# dropped here, so that the abstract's obstructions follow the drawn shapes and leave the notch free
# for the neighbouring block.
if {$corner eq $first_corner && $mode eq "func_120"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  write_abstract_lef $out_dir/$design_name.lef
  write_verilog -remove_cells [list $tap_master {*}$fill_masters {*}$decap_masters] $out_dir/$design_name.v
}
