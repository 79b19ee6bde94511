set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# TECHNOLOGY AND CELLS
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
proc read_cell_views {} {
  global lef_dir vt_list ram_master
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/$ram_master.lef
}

# Cell libraries go first, because the first library sets the SDC units (ps, fF).
proc read_timing_views {{corners ""}} {
  global lib_dir vt_list corner_list corner_tag ram_master
  if {$corners eq ""} {
    set corners $corner_list
  }
  define_corners {*}$corners
  foreach corner $corners {
    set tag $corner_tag($corner)
    foreach vt $vt_list {
      set library_vt [string map {R RVT L LVT SL SLVT} $vt]
      foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${library_vt}_${tag}_nldm_$release
      }
    }
    read_liberty -corner $corner $lib_dir/$ram_master.lib
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 carry only the grid and have no values in the platform
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# The constraints take port budgets from the sign-off SDC helper (at_mean_arrival).
proc read_constraints {file} {
  global sdc_helper
  if {[info commands at_mean_arrival] eq ""} {
    source $sdc_helper
  }
  read_sdc $file
}

proc read_flow_sdc {} {
  read_constraints $::env(FLOW_SDC)
}

# Fill and tie cells come from the platform's list and never from repair.
proc set_cell_policy {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *DFFASRHQN* DFFLQ* DHL* DLL*}
}

# PORT BUFFERS
# Repair can take a port's buffer out, or move logic onto the port's own net, which the sign-off
# electrical check refuses. After each repair every data, control and scan port whose net no longer
# meets a single buffer gets one again, beside its pin.
proc restore_port_buffers {} {
  global port_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^(clk_|test_clk$)} $name]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set base [regsub -all {[][]} $name _]
    insert_buffer -buffer_cell $port_buffer -net [get_full_name [get_nets -of_objects [get_ports $name]]] \
      -location [list $x $y] -buffer_name ${base}_port -net_name ${base}_behind_port
    lappend restored $name
  }
  puts "PORTS [llength $restored] port buffers restored: $restored"
}
