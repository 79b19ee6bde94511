source [file dirname [file normalize [info script]]]/../flow/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# OUTLINE AND NOTCH
set die [$block getDieArea]
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
result notch_blockage [expr {$notch ne ""}] "hard placement blockage at the northeast corner"
if {$notch eq ""} {
  puts "$passed passed, $failed failed"
  exit 1
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set share [expr {double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0) / ([$die dx] * double([$die dy]))}]
result notch_share [expr {abs($share - $notch_width_share * $notch_height_share) < 0.03}] \
  "notch is [format %.1f [expr {100 * $share}]]% of the die box"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
result notch_obstructions [expr {[llength $open_layers] == 0}] "routing layers without an obstruction over the notch: $open_layers"

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend intruders [$inst getName]
  }
}
result notch_instances [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the notch [lrange $intruders 0 4]"

set notch_rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    incr notch_rows
  }
}
result notch_rows [expr {$notch_rows == 0}] "$notch_rows rows in the notch"

set notch_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        incr notch_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $box {*}$notch]} {
      incr notch_shapes
    }
  }
}
result notch_wires [expr {$notch_shapes == 0}] "$notch_shapes supply or signal shapes in the notch"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]
      break
    }
  }
}
result supplies [expr {[llength $floating] == 0}] "[llength $floating] instances with an open supply pin [lrange $floating 0 4]"

# UTILISATION
set l_area [expr {double([$core dx]) * [$core dy]}]
set cut_x0 [expr {max($notch_x0, [$core xMin])}]
set cut_y0 [expr {max($notch_y0, [$core yMin])}]
set cut_x1 [expr {min($notch_x1, [$core xMax])}]
set cut_y1 [expr {min($notch_y1, [$core yMax])}]
if {$cut_x1 > $cut_x0 && $cut_y1 > $cut_y0} {
  set l_area [expr {$l_area - double($cut_x1 - $cut_x0) * ($cut_y1 - $cut_y0)}]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $used_area / $l_area}]
set target [expr {100.0 * $target_utilisation}]
set tolerance [expr {100.0 * $utilisation_tolerance}]
set detail "[format %.2f $utilisation]% of [format %.0f [expr {$l_area / $dbu / $dbu}]] um2 of L core"
if {$stage eq "floorplan"} {
  result utilisation [expr {abs($utilisation - $target) <= $tolerance}] "$detail, target $target +- $tolerance"
} else {
  puts "INFO placed utilisation $detail (the floorplan target of $target +- $tolerance applies before placement)"
}

# ROUTING LAYERS
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
result routing_setting [expr {$max_level <= [[$tech findLayer M7] getRoutingLevel]}] "signals limited to $min_routing_layer-$max_routing_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
        incr high_wires
      }
    }
  }
}
result signal_layers [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "pins above $max_routing_layer: [llength $high_pins], signal wire shapes above it: $high_wires"

# PIN SIDES
# A pin is on an edge when its box touches the die edge, or lies within a micron of a notch edge.
proc pin_side {bterm} {
  global die notch_x0 notch_y0 dbu
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return none
  }
  set box [$pin getBBox]
  set near [expr {$dbu}]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {abs([$box xMax] - $notch_x0) <= $near && [$box yMin] >= $notch_y0} { return notch_west }
  if {abs([$box yMax] - $notch_y0) <= $near && [$box xMin] >= $notch_x0} { return notch_south }
  return inside
}

proc corner_distance {bterm} {
  global notch_x0 notch_y0
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $notch_x0) + abs(([$box yMin] + [$box yMax]) / 2 - $notch_y0)}]
}

set rules {
  camera     {cam_* clk_cam}                             {west}
  pose       {pose_*}                                    {south}
  display    {disp_* clk_pix_a clk_pix_b clk_pix_out}    {notch_west notch_south}
  core_clock {clk_core test_clk}                         {notch_west}
  test       {test_mode scan_en scan_in* scan_out* rst_*} {west south notch_west notch_south}
}
foreach {interface patterns sides} $rules {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set side [pin_side $bterm]
    if {$side ni $sides} {
      lappend wrong "$name ($side)"
    }
  }
  result pins_$interface [expr {$count > 0 && [llength $wrong] == 0}] "$count pins on $sides, off side: [lrange $wrong 0 4]"
}

# the clocks at the notch sit beside its corner, and the pose pins near the southwest corner
set far {}
foreach name {clk_core test_clk clk_pix_a clk_pix_b clk_pix_out} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [corner_distance $bterm] > 10 * $dbu} {
    lappend far $name
  }
}
result clocks_at_corner [expr {[llength $far] == 0}] "clock pins over 10 um from the notch corner: $far"
set far {}
foreach bterm [$block getBTerms] {
  if {[string match pose_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMax] > $notch_x0 / 2} {
      lappend far [$bterm getName]
    }
  }
}
result pose_near_corner [expr {[llength $far] == 0}] "pose pins in the east half of the south arm: [llength $far]"

# MACROS
# Pins of fakeram lie on its left edge, so R0 and MX face west and MY and R180 face east.
set faults {}
array unset slice
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  if {![regexp {g_group\\?\[(\d+)\\?\]\W+g_parity\\?\[(\d+)\\?\]} [$inst getName] -> group parity]} {
    lappend faults "[$inst getName] unnamed"
    continue
  }
  set slice($group,$parity) $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
  if {([$box xMin] - [$core xMin]) % round($macro_grid_x * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round(0.27 * $dbu) != 0} {
    lappend faults "[$inst getName] off grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
}
for {set group 0} {$group < 6} {incr group} {
  if {![info exists slice($group,0)] || ![info exists slice($group,1)]} {
    lappend faults "group $group incomplete"
    continue
  }
  set even $slice($group,0)
  set odd $slice($group,1)
  set faces [dict create R0 west MX west MY east R180 east]
  set even_face [dict get $faces [$even getOrient]]
  set odd_face [dict get $faces [$odd getOrient]]
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  if {$even_face eq $odd_face} {
    lappend faults "group $group not mirrored"
  } elseif {$even_face eq "east"} {
    set channel [expr {[$odd_box xMin] - [$even_box xMax]}]
    if {$channel <= 0} {
      lappend faults "group $group faces away"
    }
  } else {
    set channel [expr {[$even_box xMin] - [$odd_box xMax]}]
    if {$channel <= 0} {
      lappend faults "group $group faces away"
    }
  }
  if {[info exists channel] && ($channel < 14 * $dbu || $channel > 20 * $dbu)} {
    lappend faults "group $group channel [microns $channel] um"
  }
  if {[$even_box yMin] != [$odd_box yMin]} {
    lappend faults "group $group not level"
  }
  unset -nocomplain channel
}
result macros [expr {[array size slice] == 12 && [llength $faults] == 0}] \
  "[array size slice] slices, faults: [lrange $faults 0 5]"

# SCAN CHAINS
if {$stage ne "floorplan"} {
  set domain_of_mux [dict create]
  foreach {domain mux_name chains} $scan_domains {
    dict set domain_of_mux $mux_name $domain
  }

  # the dft mux that drives a clock net, through buffers, inverters and clock gates
  proc clock_domain {net} {
    global domain_of_mux
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return "port"
      }
      set inst [$driver getInst]
      dict for {mux_name domain} $domain_of_mux {
        if {[regexp "^$mux_name\[./\]" [$inst getName]]} {
          return $domain
        }
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return "unknown"
      }
    }
    return "unknown"
  }

  # the scan input or scan port fed by a net, searched through the buffers and inverters that
  # repair may have put behind a flop
  proc next_in_chain {net} {
    set front [list $net]
    set seen [dict create]
    set hits {}
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
      set onward {}
      foreach net $front {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend hits [list port [$bterm getName]]
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend hits [list flop $inst]
          } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend onward $output
            }
          }
        }
      }
      set front $onward
    }
    if {[llength $hits] == 1} {
      return [lindex $hits 0]
    }
    return [list end "[llength $hits] successors"]
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set expected [dict create]
  foreach {domain mux_name chains} $scan_domains {
    dict set expected $domain $chains
  }
  set found [dict create]
  set chained 0
  for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set faults {}
    set domains {}
    set length 0
    set last ""
    if {$bterm eq "NULL"} {
      result chain_$index 0 "no port scan_in\[$index\]"
      continue
    }
    set net [$bterm getNet]
    while 1 {
      lassign [next_in_chain $net] kind what
      if {$kind ne "flop"} {
        break
      }
      incr length
      set last $what
      set name [$what getName]
      if {[regexp {(^|[./])(sync_meta_q|sync_q)(\\?\[|\$|$)|^(u_core_rst|u_cam_rst|u_pix_rst|u_pix_clk_mux)[./]} $name]} {
        lappend faults "synchroniser $name"
      }
      set domain [clock_domain [[$what findITerm CLK] getNet]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set net [[$what findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        set kind end
        break
      }
    }
    if {$kind ne "port" && $last ne ""} {
      set qn [[$last findITerm QN] getNet]
      puts "  chain $index stops after [$last getName], whose QN drives:"
      foreach iterm [$qn getITerms] {
        puts "    [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      }
    }
    set chained [expr {$chained + $length}]
    if {$kind ne "port" || $what ne "scan_out\[$index\]"} {
      lappend faults "ends at $kind $what"
    }
    if {[llength $domains] != 1 || [lindex $domains 0] in {port unknown}} {
      lappend faults "domains $domains"
    } else {
      dict incr found [lindex $domains 0]
    }
    if {$length == 0} {
      lappend faults "empty"
    }
    result chain_$index [expr {[llength $faults] == 0}] "$length flops in domain $domains, faults: [lrange $faults 0 3]"
  }
  set same [expr {[dict size $found] == [dict size $expected]}]
  dict for {domain chains} $expected {
    if {![dict exists $found $domain] || [dict get $found $domain] != $chains} {
      set same 0
    }
  }
  result chain_domains $same "chains per domain $found, planned $expected"
  result chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
