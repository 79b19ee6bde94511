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

# MUX ENABLE ARCS
# The SDF holds one delay for each arc and edge, computed from the largest slew that reaches the
# arc's input. At the pixel mux the gating NANDs' outputs carry two kinds of edge in static timing:
# clock edges from pin A and enable edges from pin B. An enable register changes on the falling edge
# of its own clock, while that clock holds its NAND's output high, and the clock gating checks at
# pin B (setup and hold, met at both corners) keep it there; so an enable edge never reaches the
# output, and every edge at the output NAND is a clock edge. Left in, the enable edges' slower slew
# (in run 10 at SS, 50.7 ps against 24.1 ps) would set the output NAND's one delay for all edges,
# 28.2 ps where a clock edge takes 21.2 ps. Their arcs are therefore cut here, for the SDF alone:
# the file then gives the gating NANDs' B arcs zero delay and every later arc of the mux the delay
# of a clock edge. An enable edge that broke the gating check would still show in the simulation, as
# a pulse at the mux, since the arc is cut only in delay.
foreach gate {u_pix_clk_mux.u_nand_a u_pix_clk_mux.u_nand_b} {
  set_disable_timing -from B -to Y [get_cells $gate]
}

# DELAYS
write_sdf -divider . -digits 4 $::env(SDF_FILE)
