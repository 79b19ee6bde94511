# CLOCK DOMAINS
# A flop's domain is the dft clock mux that its clock pin reaches back through buffers,
# inverters and clock gates.
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {domain mux_name chains} $::scan_domains {
      if {[regexp "^$mux_name\[./\]" $name]} {
        set source $domain
      }
    }
    if {$source ne ""} {
      break
    }
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        set source [clock_source $upstream]
      }
    } else {
      set source "unknown:$name"
    }
  }
  if {$source eq ""} {
    set source "unknown:[$net getName]"
  }
  set clock_source_of($net) $source
  return $source
}

proc scan_flops_by_domain {} {
  set block [ord::get_db_block]
  set members [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {[string match unknown:* $domain]} {
      lappend strays "[$inst getName] ($domain)"
      continue
    }
    dict lappend members $domain $inst
  }
  if {[llength $strays] > 0} {
    error "scan flops outside every dft clock domain: [lrange $strays 0 9]"
  }
  return $members
}

# ORDER
# Bands across the die, taken east and west in turn, keep each hop short.
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# STITCH
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return [$bterm getNet]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low; the tie cell goes and a buffer beside the last flop drives the port.
proc drive_scan_out {index net flop} {
  global scan_out_buffer
  set block [ord::get_db_block]
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {report_file} {
  global scan_domains scan_band_height dbu
  set block [ord::get_db_block]
  set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
  set members [scan_flops_by_domain]
  set report [open $report_file w]
  puts $report [format "%-6s %-6s %-18s %7s  %s" chain domain mux flops "first / last"]
  set index 0
  foreach {domain mux_name chains} $scan_domains {
    if {![dict exists $members $domain]} {
      error "no scan flops in domain $domain"
    }
    set ordered [serpentine [dict get $members $domain] $band]
    set total [llength $ordered]
    for {set part 0} {$part < $chains} {incr part} {
      set first [expr {$part * $total / $chains}]
      set last [expr {($part + 1) * $total / $chains - 1}]
      set net [port_net "scan_in\[$index\]"]
      foreach flop [lrange $ordered $first $last] {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
      }
      set tail [lindex $ordered $last]
      drive_scan_out $index $net $tail
      puts $report [format "%-6d %-6s %-18s %7d  %s / %s" $index $domain $mux_name [expr {$last - $first + 1}] \
        [[lindex $ordered $first] getName] [$tail getName]]
      incr index
    }
  }
  close $report
  puts "SCAN stitched $index chains, see $report_file"
}
