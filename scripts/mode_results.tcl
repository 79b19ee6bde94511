source [file dirname [file normalize [info script]]]/../flow/setup.tcl
source [file dirname [file normalize [info script]]]/pulse_phases.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(RESULT_DIR)
set corner_tag(tt) TT                   ;# typical view, for reports and hand-off only

# DESIGN
# One corner a session, as sign-off times it, so generated clocks take no latency from another.
read_timing_views $corner
read_db $::env(RESULT_LAYOUT)
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
read_spef $::env(RESULT_SPEF)

# DERATES
# The figures count only with the derates that sign-off reads from the same SDC: 5% early and late
# on cells and nets, 10% on the typical-only SRAM.
set written $out_dir/constraints_${mode}_$corner.sdc
write_sdc $written
set handle [open $written]
set constraints [read $handle]
close $handle
foreach line {
  {set_timing_derate -early 0.9500}
  {set_timing_derate -late 1.0500}
  {set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]}
  {set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]}
} {
  if {[string first $line $constraints] < 0} {
    puts "FAIL derate missing from the constraints as read: $line"
    exit 1
  }
}

# SETUP AND HOLD
set report $out_dir/timing_${mode}_$corner.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
set figures [list \
  setup_wns [format %.2f [worst_slack -max]] setup_tns [format %.2f [total_negative_slack -max]] \
  hold_wns [format %.2f [worst_slack -min]] hold_tns [format %.2f [total_negative_slack -min]]]

# PULSE WIDTH
# Only the functional modes run the pixel clocks; shift holds them low.
if {$mode ne "scan_shift"} {
  foreach phase [pulse_phases $mode] {
    set key [expr {[dict get $phase name] eq "clk_pix_out" ? "pulse_port" : "pulse_root"}]
    lappend figures $key [format %.2f [expr {min([dict get $phase high], [dict get $phase low])}]]
  }
}

puts "RESULT $mode $corner $figures"
