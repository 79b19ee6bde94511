source [file dirname [file normalize [info script]]]/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(PLACE_DIR)

# One corner a session, as sign-off times it, so generated clocks take no latency from the other.
read_timing_views $corner
read_db $out_dir/$design_name.place.odb
read_constraints $::env(MODE_SDC)
set_layer_parasitics
estimate_parasitics -placement

# SETUP AND HOLD
set report $out_dir/timing_${mode}_$corner.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

# MUX PULSE WIDTH
# The timer checks pulse width only at register clock pins, so the phases at the mux output are
# taken from the propagated arrivals of the selected input: the rising edge at the pin from the
# input's rising edge, the falling edge from its falling edge. The common path takes both edges at
# their late arrival. The bound takes the early one against the late one, as if nothing were common.
set mux_pin [get_pins -quiet u_pix_clk_mux.u_buf_root/Y]
set mux_min_pulse 2080.0                 ;# set_min_pulse_width of the SDC
set pulse_slack ""
if {$mode ne "scan_shift" && [llength $mux_pin] == 1} {
  set pixel_input [expr {$mode eq "func_90" ? "clk_pix_b" : "clk_pix_a"}]
  set_propagated_clock [get_clocks $pixel_input]
  set period [get_property [get_clocks $pixel_input] period]
  with_output_to_variable dump {report_arrival -digits 4 $mux_pin}
  # the generated clk_pix carries the input's propagated latency at its own source pin
  set found 0
  foreach clock [list clk_pix $pixel_input] {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $dump -> rise_early rise_late] &&
        [regexp "\\($clock v\\) r \[-0-9.:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $dump -> fall_early fall_late]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no arrival of $pixel_input at the mux output:\n$dump"
  }
  set high [expr {$fall_late - $rise_late}]
  set low [expr {$period - $high}]
  set high_bound [expr {$fall_early - $rise_late}]
  set low_bound [expr {$period + $rise_early - $fall_late}]
  set pulse_slack [expr {min($high, $low) - $mux_min_pulse}]
  set out [open $report a]
  puts $out "pulse width at u_pix_clk_mux/u_buf_root/Y from $pixel_input (required $mux_min_pulse)"
  puts $out "  clock $clock, rise early:late $rise_early:$rise_late, fall early:late $fall_early:$fall_late"
  puts $out [format "  high %.2f low %.2f slack %.2f" $high $low $pulse_slack]
  puts $out [format "  bound without common path: high %.2f low %.2f slack %.2f" $high_bound $low_bound \
    [expr {min($high_bound, $low_bound) - $mux_min_pulse}]]
  close $out
  unset_propagated_clock [get_clocks $pixel_input]
}

# PORT CLOCK NET
# The SDC's 5 fF port load is part of this figure.
set port_net [get_nets -of_objects [get_ports clk_pix_out]]
set port_net_load [get_property $port_net capacitance]
set out [open $report a]
puts $out [format "clk_pix_out pin net load %.2f fF" $port_net_load]
close $out

# FIGURES
set figures [open $out_dir/timing_${mode}_$corner.txt w]
puts $figures "clk_pix_out_net_ff [format %.2f $port_net_load]"
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.2f [worst_slack -min]]"
puts $figures "hold_tns [format %.2f [total_negative_slack -min]]"
if {$pulse_slack ne ""} {
  puts $figures "pulse_slack [format %.2f $pulse_slack]"
}
close $figures
