source [file dirname [file normalize [info script]]]/setup.tcl

# DESIGN
# The start layout at the slow corner with its extracted wires, in the mission mode's constraints.
# The flow's constraints also time every port against test_clk with 30% of its 10 ns period as
# delay, which would give an input of the patch an arrival of 3.5 ns and relax the whole mapping.
read_timing_views ss
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_constraints $::env(ECO_CONE_MODE_SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The later arrival or the earlier required time of the two edges, or "" where the pin is not timed.
proc time_of {pin kind} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {$times eq {}} {
    return ""
  }
  return [expr {$kind eq "arrival" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# CONE BOUNDARY
# Each input takes the latest arrival at the driver of its net, each output the earliest required
# time over the endpoints that it feeds.
source $::env(ECO_CONE_PORTS)
set arrivals {}
foreach port $cone_inputs {
  lassign $port name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cone input $name: no net $net_name in the start database"
  }
  set driver [$net getFirstOutput]
  set arrival ""
  if {$driver ne "NULL"} {
    set arrival [time_of [sta_pin $driver] arrival]
  }
  if {$arrival eq ""} {
    set arrival 0.0
    puts "CONE $name ($net_name) has no arrival, taken as 0"
  }
  lappend arrivals $name $arrival
}
set requireds {}
foreach port $cone_outputs {
  lassign $port name endpoints
  set required ""
  foreach endpoint $endpoints {
    lassign $endpoint inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "cone output $name: no endpoint $inst_name in the start database"
    }
    set time [time_of [sta_pin [$inst findITerm $pin]] required]
    if {$time ne "" && ($required eq "" || $time < $required)} {
      set required $time
    }
  }
  if {$required eq ""} {
    error "cone output $name has no required time at $endpoints"
  }
  lappend requireds $name $required
}

# CONSTRAINTS
# One virtual clock spans the whole window. The margin stands for the wires and the loads that
# the new cells will add; synthesis aims at the fastest cone it can reach when the window is short.
set margin 40.0
set period 100.0
if {[dict size $requireds] > 0} {
  set period [expr {ceil([tcl::mathfunc::max {*}[dict values $requireds]]) + 100.0}]
}
set sdc [open $::env(ECO_CONE_SDC) w]
puts $sdc "create_clock -name eco_cone -period $period"
dict for {name arrival} $arrivals {
  puts $sdc [format "set_input_delay %.1f -clock eco_cone \[get_ports %s\]" $arrival $name]
}
dict for {name required} $requireds {
  puts $sdc [format "set_output_delay %.1f -clock eco_cone \[get_ports %s\]" [expr {$period - $required + $margin}] $name]
}
close $sdc
if {[dict size $requireds] == 0} {
  puts "CONE empty, no changed endpoint needs new cells"
} else {
  puts [format "CONE %d inputs arriving %.1f to %.1f, %d outputs required %.1f to %.1f" \
    [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    [dict size $requireds] [tcl::mathfunc::min {*}[dict values $requireds]] [tcl::mathfunc::max {*}[dict values $requireds]]]
}
