# SCAN TWINS
# Synchronisers and reset synchronisers keep their plain flops and stay out of the chains, and so
# does all of the pixel mux, which runs on the raw input clocks that no dft clock mux controls.
# SE goes to scan_en now, SI is connected at stitching.
set scan_kept_pattern {(^|[./])(sync_meta_q|sync_q)(\\?\[|\$|$)|^(u_core_rst|u_cam_rst|u_pix_rst|u_pix_clk_mux)[./]}

proc scan_kept_name {name} {
  global scan_kept_pattern
  return [regexp $scan_kept_pattern $name]
}

# the twin master of a plain flop that joins a chain, or "" for every other instance
proc scan_twin {inst} {
  global scan_twin
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> plain vt]} {
    return ""
  }
  if {[scan_kept_name [$inst getName]] || ![info exists scan_twin($plain)]} {
    return ""
  }
  return [[ord::get_db] findMaster $scan_twin($plain)_ASAP7_75t_$vt]
}

proc swap_scan_flops {} {
  global scan_swap_count scan_kept
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set scan_swap_count 0
  set scan_kept {}
  set unscannable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $inst]
    if {$twin eq ""} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        if {[scan_kept_name $name]} {
          lappend scan_kept $name
        } elseif {![string match SDF* $master_name]} {
          lappend unscannable "$name ($master_name)"
        }
      }
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ni {NONE UNPLACED}} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr scan_swap_count
  }
  if {[llength $unscannable] > 0} {
    error "flops without a scan twin: [lrange $unscannable 0 9]"
  }
  puts "SCAN swapped $scan_swap_count flops, kept [llength $scan_kept] plain: [lsort [lrange $scan_kept 0 5]] ..."
}
