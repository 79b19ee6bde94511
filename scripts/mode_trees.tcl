source [file dirname [file normalize [info script]]]/../flow/setup.tcl
source [file dirname [file normalize [info script]]]/clock_layout.tcl
source $flow_dir/scan_stitch.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set tree_file $::env(TREE_FILE)

# DESIGN
read_clock_layout $corner $::env(CLOCK_LAYOUT) $::env(MODE_SDC) \
  [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# SINKS
# Register and SRAM clock pins, each with the domain of the DFT clock mux that it reaches back
# through buffers and inverters, or "none". The timer may already count the SRAM as a register, so
# its pin is added only once.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set sink_seen([get_full_name $pin]) 1
  lappend sinks $pin
}
foreach ram [get_cells -hierarchical -filter "ref_name == $ram_master" *] {
  foreach pin [get_pins -of_objects $ram -filter "name == $ram_clock_pin"] {
    if {![info exists sink_seen([get_full_name $pin])]} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  error "no register or SRAM clock pins found"
}

proc sink_domain {pin} {
  set source [clock_source [[sta::sta_to_db_pin $pin] getNet]]
  return [expr {[string match unknown:* $source] ? "none" : $source}]
}

proc pin_clocks {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# BACKWARD TRACE
# From a load pin to the driver of its net, through every input of that cell that carries the same
# clock, until the clock source. Buffers and inverters are recorded as "tree" below the domain's DFT
# clock mux and as "feed" between the source and the mux.
set mux_pattern "^([join [lmap {domain mux chains} $scan_domains {set mux}] |])\[./\]"

proc trace_back {pin clock domain stage} {
  global visited cells_on mux_pattern
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set key [list [get_full_name $driver] $clock $domain $stage]
    if {[info exists visited($key)]} {
      continue
    }
    set visited($key) 1
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set next_stage [expr {[regexp $mux_pattern $name] ? "feed" : $stage}]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set cells_on([list $clock $domain $stage $name]) $master
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [pin_clocks $input]} {
        trace_back $input $clock $domain $next_stage
      }
    }
  }
}

set sink_rows {}
set unclocked 0
foreach pin $sinks {
  set domain [sink_domain $pin]
  set clocks [pin_clocks $pin]
  if {[llength $clocks] == 0} {
    incr unclocked
  }
  foreach clock $clocks {
    trace_back $pin $clock $domain tree
  }
  lappend sink_rows [list $domain [get_full_name $pin] [expr {[llength $clocks] ? [join $clocks ,] : "-"}]]
}

# OUTPUT
set out [open $tree_file w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "layout $::env(CLOCK_LAYOUT)"
foreach row [lsort -index 1 $sink_rows] {
  puts $out "sink [join $row]"
}
set cell_rows {}
foreach key [array names cells_on] {
  lappend cell_rows [concat $key $cells_on($key)]
}
foreach row [lsort $cell_rows] {
  puts $out "cell [join $row]"
}
puts $out "end [llength $sink_rows] [llength $cell_rows]"
close $out
puts "TREES $mode $corner: [llength $sink_rows] sinks, $unclocked without a clock, [llength $cell_rows] tree cells recorded in $tree_file"
