# SLICES BY PAIR
set ram_width 0
set ram_height 0
array unset slice
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne $ram_master} {
    continue
  }
  if {![regexp {g_group\\?\[(\d+)\\?\]\W+g_parity\\?\[(\d+)\\?\]} [$inst getName] -> group parity]} {
    error "macro [$inst getName] has no column group and parity in its name"
  }
  set slice($group,$parity) $inst
  set ram_width [expr {[$master getWidth] / double($dbu)}]
  set ram_height [expr {[$master getHeight] / double($dbu)}]
}
if {[array size slice] != 12} {
  error "expected 12 slices of $ram_master, found [array size slice]"
}

# PAIR PLACES
# A pair is the even slice mirrored, the channel, then the odd slice, so both pin edges face the channel.
proc floor_to {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc ceil_to {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set odd_offset [ceil_to [expr {$ram_width + $pair_channel}] $macro_grid_x]
set pair_width [expr {$odd_offset + $ram_width}]
set pair_step [ceil_to [expr {$pair_width + $pair_gap}] $macro_grid_x]

# south arm: three pairs flush with the south and east core edges
set south_y $core_y0
set place(south_far) [list [floor_to [expr {$core_x1 - $pair_width}] $macro_grid_x] $south_y]
set place(south_mid) [list [expr {[lindex $place(south_far) 0] - $pair_step}] $south_y]
set place(south_near) [list [expr {[lindex $place(south_mid) 0] - $pair_step}] $south_y]

# west arm: two pairs flush with the north edge and the notch, one below the western pair
set north_y [floor_to [expr {$core_y1 - $ram_height}] $macro_grid_y]
set place(west_mid) [list [floor_to [expr {$notch_x0 - $pair_width}] $macro_grid_x] $north_y]
set place(west_far) [list [expr {[lindex $place(west_mid) 0] - $pair_step}] $north_y]
set west_band [expr {9 * $macro_grid_y}]          ;# routing band for the north pairs' buses
set place(west_near) [list [lindex $place(west_far) 0] [floor_to [expr {$north_y - $west_band - $ram_height}] $macro_grid_y]]
set cam_strip [expr {[lindex $place(west_far) 0] - $core_x0}]
if {$cam_strip < 14.0 + $macro_halo} {
  error "west edge strip of [format %.2f $cam_strip] um is too narrow for rows with taps"
}

foreach {group where} $group_place {
  lassign $place($where) pair_x pair_y
  set pair_origin($group) [list $pair_x $pair_y]
  place_macro -macro_name [$slice($group,0) getName] -location [list $pair_x $pair_y] -orientation MY
  set odd_x [expr {$pair_x + $odd_offset}]
  place_macro -macro_name [$slice($group,1) getName] -location [list $odd_x $pair_y] -orientation R0
  $slice($group,0) setPlacementStatus FIRM
  $slice($group,1) setPlacementStatus FIRM
  puts [format "MACRO group %d at %s (%.2f, %.2f), channel %.2f to %.2f" \
    $group $where $pair_x $pair_y [expr {$pair_x + $ram_width}] $odd_x]
}

# CHANNEL MOUTHS
# Soft blockages keep the global placer from piling logic across the ends of each channel,
# where every slice's read and write buses enter.
proc channel_mouth {x0 x1 y0 y1} {
  global block
  set box [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $box setSoft
}
foreach {group where} $group_place {
  lassign $pair_origin($group) pair_x pair_y
  set x0 [expr {$pair_x + $ram_width}]
  set x1 [expr {$pair_x + $odd_offset}]
  set top [expr {$pair_y + $ram_height}]
  if {$pair_y - $core_y0 > $macro_halo} {
    channel_mouth $x0 $x1 [expr {$pair_y - $mouth_depth}] $pair_y
  }
  if {$core_y1 - $top > $macro_halo} {
    channel_mouth $x0 $x1 $top [expr {$top + $mouth_depth}]
  }
}
