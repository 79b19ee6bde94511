set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# SLOW CORNER LIBRARIES
# RVT first, so its time unit (ps) holds; SLVT is left to repair in layout. The SRAM view comes last.
set libraries {}
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt slow library in $lib_dir, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $lib_dir/fakeram7_256x256.lib
read_liberty $libraries

# Weak cells follow the platform's own bar. Flops without a scan twin, latches, scan flops and clock
# gates are barred so that every register maps to DFFHQNx1 (DFFLQNx1 on a falling edge), which the
# scan step swaps for SDFHx1 (SDFLx1). Instantiated cells stay whatever this list says.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DFFHQNx2_ASAP7* DFFHQNx3_ASAP7* DFFLQNx2_ASAP7* DFFLQNx3_ASAP7*
    DHL* DLL* SDF* ICG*
}

read_lef [list $lef_dir/asap7_tech_1x_201209.lef \
              $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
              $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
              $lef_dir/fakeram7_256x256.lef]
flow_source $platform/setRC.tcl

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_SOURCES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file mkdir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_checks -path_count 8 > $::env(SYNTH_REPORTS)/checks.txt
