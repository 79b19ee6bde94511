# A hand-off SDC must read alone, in a fresh timer session with only the netlist and the Liberty of
# one corner. The rule that runs this fails on any warning or error in the log.
source [file dirname [file normalize [info script]]]/../flow/settings.tcl
set sdc_file $::env(CHECK_SDC)
set lib_dir $platform_dir/lib/NLDM
set tag $corner_tag([lindex $corner_list 0])

# LIBRARIES AND NETLIST
# The kit's libraries give timing groups on some output pins (warning 1212), which say nothing
# about the constraints.
suppress_msg 1212
foreach vt $vt_list {
  set library_vt [string map {R RVT L LVT SL SLVT} $vt]
  foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${library_vt}_${tag}_nldm_$release
  }
}
read_liberty $lib_dir/$ram_master.lib
read_verilog $::env(CHECK_NETLIST)
link_design $design_name

# CONSTRAINTS
set handle [open $sdc_file]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s.*$} $text line]} {
  puts "FAIL $sdc_file sources another file: $line"
  exit 1
}
puts "BEGIN $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL $sdc_file: $message"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "FAIL $sdc_file defines no clock"
  exit 1
}
puts "READ $sdc_file: [llength $clocks] clocks ([join $clocks {, }])"
