source [file dirname [file normalize [info script]]]/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(STAGE_DIR)
set stage $::env(STAGE)

# One corner a session, as sign-off times it, so generated clocks take no latency from the other.
read_timing_views $corner
read_db $out_dir/$design_name.$stage.odb
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# SETUP AND HOLD
set report $out_dir/timing_${mode}_$corner.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

# FIGURES
set figures [open $out_dir/timing_${mode}_$corner.txt w]
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.2f [worst_slack -min]]"
puts $figures "hold_tns [format %.2f [total_negative_slack -min]]"
close $figures
