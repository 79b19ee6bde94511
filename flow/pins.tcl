# PIN ROWS
# Each group is spread from a start point along one edge, centred on tracks of its layer. Every
# reset enters beside its own clock, where its reset synchroniser is placed.
# Pins on the notch's edges stand inside the die box, against the notch blockage.
set pin_track_offset 0.012
set pin_track_pitch 0.048
proc on_track {value} {
  global pin_track_offset pin_track_pitch
  return [expr {$pin_track_offset + round(($value - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

proc bus_bits {bus width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# supply shapes on a layer, so that pins step past the straps
# Via stacks count too: their landing pads on the pin layer were missed at first, and four pins
# beside them shorted to VDD in the first routed run.
proc strap_boxes {layer_name} {
  global block
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] via_x via_y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
              lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# The gap is the spacing that M4 and M5 want beside a wire wider than 25 nm, as a strap is. With
# M5 straps every 5.4 um, pins at the old 48 nm gap broke it in run 06.
proc clear_of {boxes x0 y0 x1 y1} {
  set space [um 0.072]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 + $space && $bx1 > $x0 - $space && $by0 < $y1 + $space && $by1 > $y0 - $space} {
      return 0
    }
  }
  return 1
}

# Edge is west, south, notch_west (the notch's vertical edge) or notch_south (its horizontal edge).
# Notch pins stand one track inside the L, clear of the notch obstruction.
proc place_pin_row {edge start ports} {
  global pin_pitch pin_depth pin_layer_vertical_edge pin_layer_horizontal_edge notch_x0 notch_y0 pin_track_pitch
  set inset $::pin_inset
  switch $edge {
    west - notch_west { set layer $pin_layer_vertical_edge }
    south - notch_south { set layer $pin_layer_horizontal_edge }
  }
  set boxes [strap_boxes $layer]
  set position $start
  foreach port $ports {
    if {[get_ports -quiet $port] eq ""} {
      error "port $port is missing"
    }
    while 1 {
      set along [on_track $position]
      switch $edge {
        west        { set size [list $pin_depth 0.024]; set centre [list [expr {$pin_depth / 2}] $along] }
        south       { set size [list 0.024 $pin_depth]; set centre [list $along [expr {$pin_depth / 2}]] }
        notch_west  { set size [list $pin_depth 0.024]; set centre [list [expr {$notch_x0 - $inset - $pin_depth / 2}] $along] }
        notch_south { set size [list 0.024 $pin_depth]; set centre [list $along [expr {$notch_y0 - $inset - $pin_depth / 2}]] }
      }
      lassign $centre cx cy
      lassign $size sx sy
      if {[clear_of $boxes [um [expr {$cx - $sx / 2}]] [um [expr {$cy - $sy / 2}]] [um [expr {$cx + $sx / 2}]] [um [expr {$cy + $sy / 2}]]]} {
        break
      }
      set position [expr {$position + $pin_track_pitch}]
    }
    place_pin -pin_name $port -layer $layer -location $centre -pin_size $size -placed_status
    set pin_place($port) $along
    set position [expr {$position + $pin_pitch}]
  }
  return [array get pin_place]
}

# CAMERA
# Centred on the strip between the west-arm pairs and the west edge, with clk_cam amid its bus.
set camera_ports [concat [bus_bits cam_tdata 32] clk_cam rst_cam_n cam_tvalid cam_tlast cam_tuser cam_tready \
  [lrange [bus_bits cam_tdata 64] 32 end]]
set camera_middle [expr {([lindex $place(west_near) 1] + $core_y1) / 2}]
set camera_start [expr {$camera_middle - [llength $camera_ports] * $pin_pitch / 2}]
array set pin_place [place_pin_row west $camera_start $camera_ports]

# POSE
set pose_ports [concat [bus_bits pose_tdata 64] pose_tvalid pose_tlast pose_tready pose_irq]
array set pin_place [place_pin_row south [expr {$core_x0 + 10.0}] $pose_ports]
if {$pin_place(pose_irq) > [lindex $place(south_near) 0] - 10.0} {
  error "pose pins run into the south pair row"
}

# DISPLAY AND PIXEL CLOCKS
# The pixel clocks take the first places east of the notch corner, the mux output nearest.
set display_ports [concat clk_pix_out clk_pix_a clk_pix_b rst_pix_n disp_tready disp_tvalid disp_tlast disp_tuser \
  [bus_bits disp_tdata 32]]
array set pin_place [place_pin_row notch_south [expr {$notch_x0 + 2.16}] $display_ports]

# CORE CLOCK AND TEST
# clk_core and test_clk enter on the notch's west edge just above the corner, over the hub.
# scan_en and test_mode start their trees here too, the middle of the L, and the scan ports sit
# with them so that the SoC's test controller meets every chain at one place.
set test_ports [concat clk_core test_clk rst_core_n test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
array set pin_place [place_pin_row notch_west [expr {$notch_y0 + 2.16}] $test_ports]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin place: $unplaced"
}

# CLOCK ENTRY CELLS
# The clock muxes stand beside their pins, fixed and untouched by repair. u_buf_port sits under
# clk_pix_out, one row down from the notch edge, to hold that pin net near 6 fF.
proc row_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at ($x, $y)"
}

proc find_cell {prefix cell} {
  global block
  foreach name [list $prefix.$cell $prefix/$cell] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "clock cell $prefix/$cell is missing"
}

# cells are laid in order along the row through y, from x, going east (1) or west (-1)
proc place_cell_row {prefix cells x y direction} {
  global block
  set row [row_at [expr {$direction > 0 ? [um $x] : [um $x] - 1}] [um $y]]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set x [expr {[$box xMin] + (([um $x] - [$box xMin]) / $site_width) * $site_width}]
  foreach cell $cells {
    set inst [find_cell $prefix $cell]
    set width [[$inst getMaster] getWidth]
    if {$direction < 0} {
      set x [expr {$x - $width}]
    }
    while 1 {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        error "no room in row [$row getName] for $prefix/$cell"
      }
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      set x [expr {$x + $direction * $site_width}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend taken [list $x [expr {$x + $width}]]
    if {$direction > 0} {
      set x [expr {$x + $width}]
    }
  }
}

set row_height 0.27
set mux_cells {u_inv_mode u_nand_test u_nand_func u_nand_out}
place_cell_row u_pix_clk_mux {u_buf_port u_buf_root u_nand_out u_nand_a u_nand_b} \
  [expr {$pin_place(clk_pix_out) - 0.2}] [expr {$notch_y0 - 1.5 * $row_height}] 1
place_cell_row u_pix_clk_dft_mux $mux_cells [expr {$pin_place(clk_pix_out) - 0.2}] [expr {$notch_y0 - 2.5 * $row_height}] 1
place_cell_row u_core_clk_mux $mux_cells [expr {$notch_x0 - 0.5}] $pin_place(clk_core) -1
place_cell_row u_cam_clk_mux $mux_cells [expr {$core_x0 + 0.5}] $pin_place(clk_cam) 1
