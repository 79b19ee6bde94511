# LAYOUT FOR CLOCK WORK
# One corner, the mode's constraints and propagated clocks; returns where the parasitics came from.
proc read_clock_layout {corner layout mode_sdc spef} {
  read_timing_views $corner
  if {[string match *.def $layout]} {
    read_cell_views
    read_def $layout
  } else {
    read_db $layout
  }
  set ::clock_tree_built 1
  read_constraints $mode_sdc
  set_propagated_clock [all_clocks]
  set_layer_parasitics
  if {$spef ne ""} {
    read_spef $spef
    return spef
  }
  estimate_parasitics -placement
  return placement
}
