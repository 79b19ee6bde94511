set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# VIEWS
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef

# NETLIST AND MODE
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(MODE_SDC)

# SIZE
set macros [get_cells -filter "ref_name == fakeram7_256x256" *]
puts "cells [llength [get_cells *]] of which macros [llength $macros]"
report_design_area

# CONSTRAINTS
check_setup -verbose

# WORST SETUP PATH OF EACH GROUP
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_tns
