# STEADY SELECTION
# The timer checks set_min_pulse_width only at register clock pins, so the phases are rebuilt from
# the arrivals of both edges of the selected input. The enables are held at the mode's selection,
# because otherwise the search also carries the input's edges through the enable flops into the
# mux and reports their clock-to-output delays as clock latency. Pulses during a switch are whole
# phases by construction and are not measured here. The case analysis stays set, so call this
# after every other report of the session.
proc pulse_phases {mode} {
  set pixel_input [expr {$mode eq "func_90" ? "clk_pix_b" : "clk_pix_a"}]
  set_case_analysis [expr {$pixel_input eq "clk_pix_a"}] [get_pins u_pix_clk_mux.u_nand_a/B]
  set_case_analysis [expr {$pixel_input eq "clk_pix_b"}] [get_pins u_pix_clk_mux.u_nand_b/B]
  set_propagated_clock [get_clocks [list $pixel_input clk_pix clk_pix_out]]
  set half_period [expr {[get_property [get_clocks $pixel_input] period] / 2.0}]

  # PHASES
  # The high phase is the half period plus the fall latency less the rise latency, the low phase
  # the half period less that difference. Rise and fall run through the same cells, so both are
  # taken at the late arrivals and again at the early ones, and the narrower result counts. The
  # input port carries the driving cell of the SDC and the output port its load.
  set phases {}
  foreach {name object clock} [list \
      u_pix_clk_mux/u_buf_root/Y [get_pins u_pix_clk_mux.u_buf_root/Y] clk_pix \
      clk_pix_out [get_ports clk_pix_out] clk_pix_out] {
    with_output_to_variable arrivals {report_arrival -digits 4 $object}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> rise_early rise_late] ||
        ![regexp "\\($clock v\\) r \[-:.0-9\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> fall_early fall_late]} {
      error "no rise and fall arrival of $clock at $name:\n$arrivals"
    }
    set skew_late [expr {$fall_late - $half_period - $rise_late}]
    set skew_early [expr {$fall_early - $half_period - $rise_early}]
    set skew [expr {abs($skew_late) > abs($skew_early) ? $skew_late : $skew_early}]
    lappend phases [dict create name $name high [expr {$half_period + $skew}] low [expr {$half_period - $skew}] \
      rise_early $rise_early rise_late $rise_late \
      fall_early [expr {$fall_early - $half_period}] fall_late [expr {$fall_late - $half_period}]]
  }
  return $phases
}
