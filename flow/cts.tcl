source [file dirname [file normalize [info script]]]/setup.tcl
set stage_start [clock seconds]
set out_dir $::env(CTS_DIR)

# DESIGN
read_timing_views
read_db $::env(PLACE_DIR)/$design_name.place.odb
read_flow_sdc
set_layer_parasitics
set_cell_policy
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
set_wire_rc -clock -layer [lindex $clock_layers 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The slices come off the core net while the tree is built and go back on an early branch after it,
# because the tree builder would otherwise balance them on a macro tree of their own.
set ram_clock_net ""
set ram_clock_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set iterm [$inst findITerm $ram_clock_pin]
  set ram_clock_net [$iterm getNet]
  lappend ram_clock_terms $iterm
  $iterm disconnect
}
puts "CTS [llength $ram_clock_terms] SRAM clock pins taken off [$ram_clock_net getName]"

# SMALL CLOCKS
# Registers fed straight from a clock port get one buffer of their own, so the port still drives
# the pixel mux directly and the tree builder cannot leave them unbuffered. The buffer stands beside
# the port, because a port net reaching the registers' centre (64 um in one layout, 10.8 fF) slowed
# the mux's input edges unequally and cost the pulse width 6 ps at SS.
proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

foreach port {clk_pix_a clk_pix_b} {
  set load_pins {}
  foreach pin [get_pins -of_objects [get_nets $port]] {
    if {[get_property $pin is_register_clock]} {
      lappend load_pins $pin
    }
  }
  set count [llength $load_pins]
  if {$count == 0 || $count > $small_clock_sinks} {
    error "$port has $count registers, expected 1 to $small_clock_sinks"
  }
  set port_box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $small_clock_buffer -load_pins $load_pins \
    -location [list $port_x $port_y] -buffer_name ${port}_buf -net_name ${port}_regs
  puts "CTS $port: $count registers behind one $small_clock_buffer"
}

# TREES
# One tree for each domain, from the output of its scan clock mux. The pixel tree starts behind the
# fixed root buffer of the pixel mux and so serves both rates.
set tree_nets {}
foreach {domain mux chains} $scan_domains {
  set net [get_nets -of_objects [get_pins $mux.u_nand_out/Y]]
  lappend tree_nets [get_full_name $net]
}
puts "CTS tree nets $tree_nets"

create_ndr -name $clock_ndr -width [list [join $clock_layers :] *2] -spacing [list [join $clock_layers :] *2]
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -apply_ndr none
assign_ndr -ndr $clock_ndr -all_clocks

# test_clk enters at the notch corner and runs about 260 um to the camera clock mux on the west edge.
# repair_clock_nets buffers that wire with small RVT cells, whose slow edge left the camera domain's
# test_clk 418 ps late at SS and its shift-mode input paths short of hold. They take the root
# buffer's cell, and legalisation after repair finds them room.
repair_clock_nets
set feed_master [[ord::get_db] findMaster $clock_root_buffer]
set pending [list [$block findNet test_clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $feed_master
    lappend pending [[$inst findITerm Y] getNet]
    puts "CTS test_clk feed buffer [$inst getName] is now $clock_root_buffer"
  }
}
set tree_seconds [expr {[clock seconds] - $stage_start}]

# EARLY SRAM BRANCH
# Each slice clock pin gets a buffer of its own on a branch two levels above the registers that
# launch the SRAM's inputs, the branch that clocks most of them. The SRAM then leads those registers
# by about 30 ps, which covers most of its hold time, and its 25 fF pin slows no branch of the tree.
# Run 07 took the branch above the leaf buffer nearest the SRAM, and one SRAM whose launching
# registers hung on another branch led them by only 7 ps.
proc launching_leaves {ram} {
  set leaves {}
  foreach iterm [$ram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $::ram_clock_pin} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        foreach pin [$inst getITerms] {
          if {[$pin isClocked] && [$pin getNet] ne "NULL"} {
            lappend leaves [[$pin getNet] getName]
          }
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $leaves
}

set ram_index 0
foreach iterm $ram_clock_terms {
  set ram [$iterm getInst]
  lassign [pin_location $iterm] ram_x ram_y
  set leaves [launching_leaves $ram]
  if {![llength $leaves]} {
    error "no register launches an input of [$ram getName]"
  }
  set branches {}
  foreach leaf $leaves {
    set leaf_input [[[[$block findNet $leaf] getFirstOutput] getInst] findITerm A]
    set branch [$leaf_input getNet]
    foreach driver [$branch getITerms] {
      if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set branch [[[$driver getInst] findITerm A] getNet]
      }
    }
    lappend branches [$branch getName]
  }
  set branch_name ""
  set branch_count 0
  foreach name [lsort -unique $branches] {
    set count [llength [lsearch -all -exact $branches $name]]
    if {$count > $branch_count} {
      set branch_name $name
      set branch_count $count
    }
  }
  set branch [$block findNet $branch_name]
  $iterm connect $branch
  set ram_name [$ram getName]
  insert_buffer -buffer_cell $ram_clock_buffer -load_pins [get_pins $ram_name/$ram_clock_pin] \
    -location [list $ram_x $ram_y] -buffer_name ram_clock_$ram_index -net_name ram_clock_$ram_index
  incr ram_index
  puts [format "CTS %s on %s through %s, the branch of %d of its %d launching registers" \
    $ram_name $branch_name $ram_clock_buffer $branch_count [llength $leaves]]
}

detailed_placement

# OUTPUT
set figures [open $out_dir/tree.txt w]
puts $figures "instances [llength [$block getInsts]]"
puts $figures "tree_seconds $tree_seconds"
close $figures

write_db $out_dir/$design_name.tree.odb
