source [file dirname [file normalize [info script]]]/../flow/setup.tcl
source [file dirname [file normalize [info script]]]/clock_layout.tcl
source $flow_dir/scan_stitch.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set skew_limit 80.0
set insertion_limit 350.0
set pixel_insertion_limit 400.0
set ram_lead_window {18.0 210.0}       ;# derived in the specification, section Clock trees

# DESIGN
# One corner a session, as sign-off times it.
set parasitics [read_clock_layout $corner $::env(CLOCK_LAYOUT) $::env(MODE_SDC) \
  [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]

# SINKS BY DOMAIN
# A sink is a register or SRAM clock pin, and its insertion is the late arrival of the rising edge.
# A register behind the pixel mux belongs to clk_pix alone, not to the input that feeds it. test_clk
# runs through the scan clock mux of every domain, so its sinks are judged domain by domain, and its
# spread across domains is printed without a target. clk_pix_out is a port clock with no registers.
proc sink_domain {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [clock_source [$iterm getNet]]
}

set groups {}
foreach clk [all_clocks] {
  set name [get_name $clk]
  if {$name eq "clk_pix_out"} {
    continue
  }
  foreach pin [all_registers -clock $name -clock_pins] {
    set pin_clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$name ne "clk_pix" && "clk_pix" in $pin_clocks} {
      continue
    }
    if {$name eq "test_clk"} {
      set group "test_clk:[sink_domain $pin]"
      lappend sinks(test_clk) $pin
    } else {
      set group $name
    }
    lappend sinks($group) $pin
    if {$group ni $groups} {
      lappend groups $group
    }
  }
  if {$name eq "test_clk"} {
    lappend groups test_clk
  }
  if {![info exists sinks($name)] && $name ne "test_clk"} {
    lappend groups $name
    set sinks($name) {}
  }
}

set misses 0
set rows {}
foreach group $groups {
  set limit [expr {$group eq "clk_pix" ? $pixel_insertion_limit : $insertion_limit}]
  if {[llength $sinks($group)] == 0} {
    lappend rows [list $group 0 - - - $limit FAIL "no register clock pins found"]
    incr misses
    continue
  }
  set late_max -1e9
  set late_min 1e9
  set early_min 1e9
  foreach pin $sinks($group) {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set late_max [expr {max($late_max, $late)}]
    set late_min [expr {min($late_min, $late)}]
    set early_min [expr {min($early_min, $early)}]
  }
  set skew [expr {$late_max - $late_min}]
  set notes {}
  if {$group eq "test_clk"} {
    set verdict INFO
    lappend notes "across domains, no target"
  } else {
    set verdict PASS
    if {[string match *unknown* $group]} {
      set verdict FAIL
      lappend notes "sinks not traced to a scan clock mux"
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend notes "skew over $skew_limit"
    }
    if {$late_max > $limit} {
      set verdict FAIL
      lappend notes "insertion over $limit"
    }
  }
  if {$verdict eq "FAIL"} {
    incr misses
  }
  lappend rows [list $group [llength $sinks($group)] [format %.1f $early_min] [format %.1f $late_max] [format %.1f $skew] $limit $verdict [join $notes ", "]]
}

# SRAM LEAD
# Each slice clock is compared with the mean late arrival at the registers that launch its inputs.
set ram_rows {}
foreach ram [get_cells -hierarchical -filter "ref_name == $ram_master" *] {
  set ram_name [get_full_name $ram]
  set clock_pin [get_pins $ram_name/$ram_clock_pin]
  set inputs [get_pins -of_objects $ram -filter "direction == input"]
  set launch_sum 0.0
  set launch_count 0
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $start] {
      if {[get_property $pin is_register_clock]} {
        set launch_sum [expr {$launch_sum + [get_property $pin arrival_max_rise]}]
        incr launch_count
      }
    }
  }
  if {$launch_count == 0} {
    lappend ram_rows [list $ram_name - - - FAIL]
    incr misses
    continue
  }
  set ram_arrival [get_property $clock_pin arrival_max_rise]
  set launch_mean [expr {$launch_sum / $launch_count}]
  set lead [expr {$launch_mean - $ram_arrival}]
  lassign $ram_lead_window lead_low lead_high
  set verdict [expr {$lead >= $lead_low && $lead <= $lead_high ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  lappend ram_rows [list $ram_name [format %.1f $ram_arrival] [format %.1f $launch_mean] [format %.1f $lead] $verdict]
}

# REPORT
puts "CLOCKS mode $mode corner $corner parasitics $parasitics (ps)"
puts [format "CLOCK %-10s %-6s %-14s %6s %9s %10s %6s %6s %s" mode corner clock sinks early_min insertion skew limit verdict]
foreach row $rows {
  lassign $row name count early late skew limit verdict notes
  puts [format "CLOCK %-10s %-6s %-14s %6s %9s %10s %6s %6s %s %s" $mode $corner $name $count $early $late $skew $limit $verdict $notes]
}
foreach row $ram_rows {
  lassign $row name arrival launch lead verdict
  puts [format "SRAM %-10s %-6s %-48s clock %7s launch %7s lead %6s %s" $mode $corner $name $arrival $launch $lead $verdict]
}
report_clock_skew -digits 1
if {$misses} {
  puts "FAIL $misses clock figures miss their targets in $mode at $corner"
  exit 1
}
puts "PASS every clock figure in $mode at $corner"
