source [file dirname [file normalize [info script]]]/../flow/setup.tcl
set corner $::env(CORNER)

# DESIGN AND CORNER
# One corner a session, so that no net takes the other corner's slew. The SDF carries the
# library and wire delays alone, without the SDC's derates.
read_timing_views $corner
read_db $::env(SDF_LAYOUT)
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
read_spef $::env(SDF_SPEF)

# DELAYS
write_sdf -divider . -digits 4 $::env(SDF_FILE)
