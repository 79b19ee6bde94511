source [file dirname [file normalize [info script]]]/../flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set min_pulse 2080.0                    ;# set_min_pulse_width on the mux root in the mode SDC

# DESIGN AND CORNER
read_cell_views
read_timing_views $corner
read_def $::env(PULSE_DEF)
read_constraints $::env(MODE_SDC)
if {[info exists ::env(PULSE_SPEF)] && $::env(PULSE_SPEF) ne ""} {
  read_spef $::env(PULSE_SPEF)
} else {
  set_layer_parasitics
  estimate_parasitics -placement
}

# PHASES
source [file dirname [file normalize [info script]]]/pulse_phases.tcl
if {[catch {pulse_phases $mode} phases]} {
  puts "ERROR $phases"
  exit 1
}
set failed 0
set rows {}
foreach phase $phases {
  set slack [expr {min([dict get $phase high], [dict get $phase low]) - $min_pulse}]
  if {$slack < 0} {
    set failed 1
  }
  lappend rows [format "%-9s %-6s %-28s %9.2f %9.2f %8.2f  rise %.2f:%.2f fall %.2f:%.2f" \
    $mode $corner [dict get $phase name] [dict get $phase high] [dict get $phase low] $slack \
    [dict get $phase rise_early] [dict get $phase rise_late] [dict get $phase fall_early] [dict get $phase fall_late]]
}

# TABLE
puts [format "PULSE %-9s %-6s %-28s %9s %9s %8s  %s" mode corner pin high low slack \
  "latency early:late (ps)"]
foreach row $rows {
  puts "PULSE $row"
}
if {$failed} {
  puts "FAIL pulse width below $min_pulse ps in $mode at $corner"
  exit 1
}
