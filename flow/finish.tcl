source [file dirname [file normalize [info script]]]/setup.tcl
set stage_start [clock seconds]
set out_dir $::env(FINAL_DIR)

# DESIGN
read_db $::env(ROUTE_DIR)/$design_name.route.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect

# OUTPUT
set fill_count 0
set decap_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fill_masters} {
    incr fill_count
  } elseif {$master_name in $decap_masters} {
    incr decap_count
  }
}
set figures [open $out_dir/final.txt w]
puts $figures "instances [llength [$block getInsts]]"
puts $figures "fill_cells $fill_count"
puts $figures "decap_cells $decap_count"
puts $figures "run_seconds [expr {[clock seconds] - $stage_start}]"
close $figures

write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters {*}$decap_masters] $out_dir/$design_name.v
