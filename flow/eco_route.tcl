source [file dirname [file normalize [info script]]]/setup.tcl
set stage_start [clock seconds]
set out_dir $::env(ROUTE_DIR)

# DESIGN
read_timing_views
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_cell_policy
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Plain fill goes back in at the finish stage, as in the base flow, whose routed database has none.
# remove_fillers is not used, because it takes the decap out as well.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO $fill_removed fill cells removed"

# START STATE
foreach inst [$block getInsts] {
  set start_location([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend start_dont_touch $inst
  }
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set touched([plain_name $net]) 1
  }
}

# PATCH
source $::env(ECO_PATCH)
global_route -start_incremental

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name of the patch is already in the database"
  }
  odb::dbNet_create $block $name
}

set patch_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name of the patch is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    set iterm [$inst findITerm $pin]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "cannot connect $name/$pin to $net_name"
    }
    $iterm connect $net
    touch $net
  }
  lappend patch_insts $inst
}

# The netlist that the patch was built from must be this database's: each endpoint is checked to
# sit on the net that the netlist gave it before it is moved.
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "endpoint $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [plain_name $old_net] ne $old_name} {
    error "$inst_name/$pin is not on $old_name in the database; the patch was built from another netlist"
  }
  set new_net [$block findNet $new_name]
  if {$new_net eq "NULL"} {
    error "net $new_name for $inst_name/$pin is missing"
  }
  $iterm disconnect
  $iterm connect $new_net
  touch $old_net
  touch $new_net
}
puts "ECO [llength $eco_endpoints] endpoints moved, [llength $patch_insts] cells and [llength $eco_nets] nets added"

# SWEEP
# Cells that drive nothing any more go, back through the old cone, repair and hold buffers
# included. Registers, macros, clock tree cells, cells kept by dont_touch and cells on a port stay.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal] && [has_load $net]} {
      return 0
    }
  }
  return 1
}

set swept {}
set removed_nets 0
set queue [array names touched]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [has_load $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [sweepable $driver]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $input_net
      }
    }
    lappend swept "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
      touch $input_net
      lappend queue [plain_name $input_net]
    }
  }
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    unset -nocomplain touched([plain_name $net])
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "ECO [llength $swept] cells swept, $removed_nets nets removed"

# ECO PLACEMENT
# Each new cell goes to the centroid of the pins that it connects to, counted once its neighbours
# have places; a few rounds then let chains of new cells settle between their ends.
proc pin_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set box [$other_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_at_centroid {inst} {
  set centre [pin_centroid $inst]
  if {$centre eq {}} {
    return 0
  }
  set master [$inst getMaster]
  lassign $centre x y
  $inst setOrient R0
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return 1
}

set pending $patch_insts
for {set round 0} {[llength $pending] > 0 && $round < 50} {incr round} {
  set left {}
  foreach inst $pending {
    if {![place_at_centroid $inst]} {
      lappend left $inst
    }
  }
  set pending $left
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells connect to nothing placed, such as [[lindex $pending 0] getName]"
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $patch_insts {
    place_at_centroid $inst
  }
}
foreach inst $patch_insts {
  set centroid_location([$inst getName]) [$inst getLocation]
}

# LEGALISE
# Every cell of the start database is locked while the new ones find legal sites.
proc lock_start_cells {} {
  global start_location block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_location([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start_cells]
detailed_placement
unlock $locked
check_placement -verbose
global_connect

# GLOBAL ROUTE OF THE PATCH
proc destroy_touched_wires {} {
  global touched block
  set count 0
  foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set rerouted [destroy_touched_wires]
global_route -end_incremental

# PARASITICS
# The global routes give every net an estimate. The start layout's extraction then replaces it on
# the nets whose pins stayed as they were, which a copy of its file keeps, and is read once for
# each corner, since a single read_spef with both corners loaded mixes them.
estimate_parasitics -global_routing
set source [open $::env(ECO_START_SPEF)]
set target [open $out_dir/start_unchanged.spef w]
while {[gets $source line] >= 0 && ![string match {\*D_NET *} $line]} {
  puts $target $line
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
    set spef_name($index) [string map {\\ ""} $name]
  }
}
set kept 0
set dropped 0
while {![eof $source]} {
  if {[string match {\*D_NET *} $line]} {
    set name [lindex [split $line] 1]
    if {[info exists spef_name($name)]} {
      set name $spef_name($name)
    }
    set copying [expr {![info exists touched($name)] && [$block findNet $name] ne "NULL"}]
    incr [expr {$copying ? "kept" : "dropped"}]
  }
  if {$copying} {
    puts $target $line
  } elseif {[string match {\*END*} $line]} {
    set copying 1
  }
  gets $source line
}
close $source
close $target
puts "ECO parasitics of $kept nets from the start layout, $dropped changed or removed"
foreach corner $corner_list {
  read_spef -corner $corner $out_dir/start_unchanged.spef
}
file delete $out_dir/start_unchanged.spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only the patch may change: every cell and net of the start database is held by dont_touch, and
# its cells stay locked until the repair's cells are legal.
foreach inst [$block getInsts] {
  if {[info exists start_location([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![info exists touched([plain_name $net])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $patch_insts {
  $inst setDoNotTouch 0
}
set locked [lock_start_cells]
global_route -start_incremental
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
restore_port_buffers
detailed_placement
unlock $locked
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $start_dont_touch {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
global_connect

set repair_insts {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_location($name)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  if {![info exists centroid_location($name)]} {
    lappend repair_insts $inst
  }
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master_name} {
    lappend resized $name
  }
}
incr rerouted [destroy_touched_wires]
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $out_dir/droute_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations after the ECO, see $out_dir/droute_drc.rpt"
}

# MOVES
set moved_start 0
set patch_moves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_location($name)]} {
    if {[lrange $start_location($name) 1 2] ne [$inst getLocation]} {
      incr moved_start
    }
  } elseif {[info exists centroid_location($name)]} {
    lassign $centroid_location($name) x0 y0
    lassign [$inst getLocation] x1 y1
    lappend patch_moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
}
set removed_cells 0
foreach name [array names start_location] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}

write_db $out_dir/$design_name.route.odb
write_def $out_dir/$design_name.route.def
set touched_file [open $out_dir/touched_nets.txt w]
puts $touched_file [join [lsort [array names touched]] \n]
close $touched_file

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_name.spef
foreach corner $corner_list {
  read_spef -corner $corner $out_dir/$design_name.spef
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# FIGURES
set figures [open $out_dir/eco.txt w]
puts $figures "changed_endpoints [llength $eco_endpoints]"
puts $figures "patch_cells [llength $patch_insts]"
puts $figures "patch_nets [llength $eco_nets]"
puts $figures "swept_cells [llength $swept]"
puts $figures "removed_cells $removed_cells"
puts $figures "removed_nets $removed_nets"
puts $figures "repair_cells [llength $repair_insts]"
puts $figures "resized_cells [llength $resized]"
puts $figures "moved_start_cells $moved_start"
puts $figures "legalised_moves_um_max [format %.2f [tcl::mathfunc::max 0 {*}$patch_moves]]"
puts $figures "rerouted_nets $rerouted"
puts $figures "router_violations $violations"
# Slack here comes from one session with both corners loaded, which reads hold at the generated
# pixel clock's outputs a few ps worse than a session for each corner; the stage reports time each
# corner alone.
puts $figures "two_corner_wns [format %.2f [worst_slack -max]]"
puts $figures "two_corner_tns [format %.2f [total_negative_slack -max]]"
puts $figures "two_corner_hold_wns [format %.2f [worst_slack -min]]"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures
set listing [open $out_dir/eco_cells.txt w]
foreach line $swept {
  puts $listing "swept $line"
}
foreach inst $repair_insts {
  puts $listing "repair [$inst getName] [[$inst getMaster] getName]"
}
foreach name $resized {
  puts $listing "resized $name [[[$block findInst $name] getMaster] getName]"
}
close $listing
