proc scan_pin_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan_stitch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${inst_name}_$pin]
    $iterm connect $net
  }
  return $net
}

proc scan_pin_center {block inst_name pin} {
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters, clock gates and the test-mode
# side of the clock muxes, and returns 1 when the flop captures on the falling edge
# of clk in test mode.
proc scan_falls {iterm test_mode_net} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::scan_clock_phase($net)]} {
      return [expr {($inversions + $::scan_clock_phase($net)) % 2}]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_slgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_mux2_} $master] && [[$inst findITerm S] getNet] eq $test_mode_net} {
      set net [[$inst findITerm A1] getNet]
    } else {
      break
    }
  }
  set ::scan_clock_phase([$iterm getNet]) [expr {$inversions % 2}]
  return [expr {$inversions % 2}]
}

proc scan_is_first_stage {inst} {
  return [expr {[regexp {(^|/)stage1$} [$inst getName]] && [string match dre_sync* [[$inst getModule] getName]]}]
}

# Orders points {x y inst} by nearest neighbour from a start point, by
# Manhattan distance.
proc scan_nearest_order {points x y} {
  set order {}
  while {[llength $points] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set point [lindex $points $best_index]
    set points [lreplace $points $best_index $best_index]
    lappend order $point
    lassign $point x y
  }
  return $order
}

proc scan_stitch_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count 4
  array unset ::scan_clock_phase

  # SCAN PORTS
  set scan_en_net [scan_pin_net $block pad_scan_en p2c]
  set test_mode_net [scan_pin_net $block pad_test_mode p2c]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_net($chain) [scan_pin_net $block pad_scan_in_$chain p2c]
    set in_point($chain) [scan_pin_center $block pad_scan_in_$chain p2c]
    set out_net($chain) [scan_pin_net $block pad_scan_out_$chain c2p]
  }

  # TIE CELLS ON THE SCAN OUTPUTS
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach iterm [$out_net($chain) getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] eq "pad_scan_out_$chain" || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
      }
      odb::dbInst_destroy $inst
    }
  }

  # SCAN FLOPS
  set falling {}
  set rising {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName]/$pin is already connected"
      }
    }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[scan_falls [$inst findITerm CLK] $test_mode_net]} {
      lappend falling $point
    } else {
      lappend rising $point
    }
  }
  set flop_count [expr {[llength $falling] + [llength $rising]}]
  if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flops"
  }

  # REGIONS
  # Each chain takes an equal share of the flops by angle around the core's lower
  # left corner, near which the scan pads sit.
  set core [$block getCoreArea]
  set angles {}
  foreach point [concat $falling $rising] {
    lassign $point x y
    lappend angles [list [expr {atan2($y - [$core yMin], $x - [$core xMin])}] $point]
  }
  set angles [lsort -real -index 0 $angles]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set head($chain) {}
    set body($chain) {}
    foreach entry [lrange $angles $start [expr {$start + $size - 1}]] {
      set point [lindex $entry 1]
      if {[lsearch -exact $falling $point] >= 0} {
        lappend head($chain) $point
      } else {
        lappend body($chain) $point
      }
    }
    incr start $size
  }

  # ORDER
  # Falling-edge flops lead their chain, so that no rising-edge flop hands its bit
  # to a falling-edge flop within the same cycle.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign $in_point($chain) x y
    set ordered [scan_nearest_order $head($chain) $x $y]
    if {[llength $ordered] > 0} {
      lassign [lindex $ordered end] x y
    }
    set ordered [concat $ordered [scan_nearest_order $body($chain) $x $y]]
    set order($chain) {}
    foreach point $ordered {
      lappend order($chain) [lindex $point 2]
    }

    # A synchronizer's first stage must not end a chain, because its output would
    # then leave the chip as well as feed the second stage.
    if {[scan_is_first_stage [lindex $order($chain) end]]} {
      for {set index [expr {[llength $order($chain)] - 2}]} {$index >= [llength $head($chain)]} {incr index -1} {
        if {![scan_is_first_stage [lindex $order($chain) $index]]} {
          break
        }
      }
      if {$index < [llength $head($chain)]} {
        error "scan_stitch: chain $chain has no flop to end on"
      }
      set last [lindex $order($chain) $index]
      set order($chain) [concat [lreplace $order($chain) $index $index] [list $last]]
    }
    set falling_count($chain) [llength $head($chain)]
  }

  # STITCH
  set gate_master [$db findMaster sg13g2_and2_1]
  set report {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net $in_net($chain)
    set wire 0
    lassign $in_point($chain) px py
    foreach inst $order($chain) {
      [$inst findITerm SCE] connect $scan_en_net
      [$inst findITerm SCD] connect $net
      set net [scan_pin_net $block [$inst getName] Q]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      set px $x
      set py $y
    }

    # The last flop reaches its pad through an AND with test_mode, which holds the
    # pad low in functional mode. The gate sits beside the last flop, and the
    # detailed placement of the flow legalizes it.
    set last [lindex $order($chain) end]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net($chain)
    set box [$last getBBox]
    $gate setOrient [$last getOrient]
    $gate setLocation [$box xMax] [$box yMin]
    $gate setPlacementStatus PLACED
    lassign [scan_pin_center $block pad_scan_out_$chain c2p] x y
    set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]

    puts [format "scan_stitch: chain %d has %d flops (%d falling-edge at the head), from %s to %s, %.1f mm" \
            $chain [llength $order($chain)] $falling_count($chain) [[lindex $order($chain) 0] getName] \
            [$last getName] [expr {$wire / double($dbu) / 1000.0}]]
    lappend report "chain $chain length [llength $order($chain)]"
    foreach inst $order($chain) {
      lappend report [$inst getName]
    }
    lappend report ""
  }

  # CHAIN REPORT
  set file_name [file join $::env(RESULTS_DIR) scan_chains.txt]
  set channel [open $file_name w]
  puts -nonewline $channel [join $report "\n"]
  close $channel
  puts "scan_stitch: $flop_count flops in $chain_count chains, order in $file_name"
}

scan_stitch_chains
