proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # FLOPS TO SWAP
  # The clock dividers stay plain flops. Their clock pins come early on the tree, and a
  # scan enable would make them test-port registers far from the clk mean.
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {u_clocks/(mod|bclk)_divider} [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # REPLACE AND RECONNECT
  # odb refuses swapMaster between masters with different pin counts, so each
  # flop is destroyed and created again under its own name and module.
  array set counts {}
  foreach inst $flops {
    set old_master [[$inst getMaster] getName]
    regexp {^sg13g2_(dfrbpq?)_([0-9]+)$} $old_master -> kind drive
    set connections {}
    set inverted_output 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0} {
        continue
      }
      lappend connections $pin $net
      if {$pin eq "Q_N"} {
        set inverted_output 1
      }
    }

    # A dfrbp keeps its Q_N only where it is used.
    if {$inverted_output} {
      set new_name sg13g2_sdfrbp_$drive
    } else {
      set new_name sg13g2_sdfrbpq_$drive
    }
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
      error "scan_swap: no scan flop $new_name for [$inst getName]"
    }

    set name [$inst getName]
    set module [$inst getModule]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name 0 $module]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation $x $y
      $scan_flop setPlacementStatus $status
    }
    $scan_flop setDoNotTouch $dont_touch

    set key "$old_master -> $new_name"
    if {![info exists counts($key)]} {
      set counts($key) 0
    }
    incr counts($key)
  }

  # REPORT
  foreach key [lsort [array names counts]] {
    puts "scan_swap: $counts($key) $key"
  }
  puts "scan_swap: [llength $flops] flops swapped for scan flops"
  if {[llength $flops] == 0} {
    error "scan_swap: no flops found"
  }
}

scan_swap_flops
