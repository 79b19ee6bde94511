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

# STEADY SELECTION
# The timer checks set_min_pulse_width only at register clock pins, so the phases are rebuilt from
# the arrivals of both edges of the selected input. The enables are held at the mode's selection,
# because otherwise the search also carries the input's edges through the enable flops into the
# mux and reports their clock-to-output delays as clock latency. Pulses during a switch are whole
# phases by construction and are not measured here.
set pixel_input [expr {$mode eq "func_90" ? "clk_pix_b" : "clk_pix_a"}]
set_case_analysis [expr {$pixel_input eq "clk_pix_a"}] [get_pins u_pix_clk_mux.u_nand_a/B]
set_case_analysis [expr {$pixel_input eq "clk_pix_b"}] [get_pins u_pix_clk_mux.u_nand_b/B]
set_propagated_clock [get_clocks [list $pixel_input clk_pix clk_pix_out]]
set half_period [expr {[get_property [get_clocks $pixel_input] period] / 2.0}]

# PHASES
# The high phase is the half period plus the fall latency less the rise latency, the low phase the
# half period less that difference. Rise and fall run through the same cells, so both are taken at
# the late arrivals and again at the early ones, and the narrower result counts. The input port
# carries the driving cell of the SDC and the output port its load.
set failed 0
set rows {}
foreach {name object clock} [list \
    u_pix_clk_mux/u_buf_root/Y [get_pins u_pix_clk_mux.u_buf_root/Y] clk_pix \
    clk_pix_out [get_ports clk_pix_out] clk_pix_out] {
  with_output_to_variable arrivals {report_arrival -digits 4 $object}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> rise_early rise_late] ||
      ![regexp "\\($clock v\\) r \[-:.0-9\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> fall_early fall_late]} {
    puts "ERROR no rise and fall arrival of $clock at $name:\n$arrivals"
    exit 1
  }
  set skew_late [expr {$fall_late - $half_period - $rise_late}]
  set skew_early [expr {$fall_early - $half_period - $rise_early}]
  set skew [expr {abs($skew_late) > abs($skew_early) ? $skew_late : $skew_early}]
  set high [expr {$half_period + $skew}]
  set low [expr {$half_period - $skew}]
  set slack [expr {min($high, $low) - $min_pulse}]
  if {$slack < 0} {
    set failed 1
  }
  lappend rows [format "%-9s %-6s %-28s %9.2f %9.2f %8.2f  rise %.2f:%.2f fall %.2f:%.2f" \
    $mode $corner $name $high $low $slack \
    $rise_early $rise_late [expr {$fall_early - $half_period}] [expr {$fall_late - $half_period}]]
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
