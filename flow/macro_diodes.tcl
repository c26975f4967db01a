# Every signal input of an SRAM, dre_afe or IO cell gets an antenna diode in the nearest
# row, and so does every standard-cell input that such a block drives. The block's own
# gate and wire lie behind its pin, where check_antennas sees neither, and a driver
# inside a block protects a gate only from the layer that joins it, so repair_antennas
# left SRAM address nets above the ratio limit on the finished GDS.
set ::diode_master_name sg13g2_antennanp
set ::diode_reach 20.0

proc diode_block_master {master} {
  set type [$master getType]
  if {[string match bondpad* [$master getName]] || $type eq "PAD_SPACER"} {
    return 0
  }
  return [expr {[string match BLOCK* $type] || [string match PAD* $type]}]
}

proc diode_core_master {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ne "CORE_ANTENNACELL"}]
}

proc diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TARGETS
# Each target is {kind iterm}: "input" for a block's input pin, "load" for a standard
# cell's input on a net that an SRAM or dre_afe drives, "pad_load" for one on a net
# that an IO cell drives. Nets between blocks only (the analog pads and dre_afe) carry
# no standard cell and get none.
proc diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![diode_block_master [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[diode_core_master [[$other getInst] getMaster]]} {
            lappend targets [list input $iterm]
            break
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        set kind [expr {[string match PAD* [[$inst getMaster] getType]] ? "pad_load" : "load"}]
        foreach load [$net getITerms] {
          if {[diode_core_master [[$load getInst] getMaster]] && [$load isInputSignal] && ![$load isOutputSignal]} {
            lappend targets [list $kind $load]
          }
        }
      }
    }
  }
  return $targets
}

# A diode is beside its pin when it lies within the reach of the nearest row site, which
# for the pads and dre_afe (behind the keep-out strips) is some tens of microns away.
proc diode_beside {iterm rows blocked width reach} {
  set distance [diode_distance $iterm [$iterm getNet]]
  if {$distance < 0} {
    return 0
  }
  if {$distance <= $reach} {
    return 1
  }
  lassign [diode_centre $iterm] x y
  array set none {}
  set site [diode_site $rows $blocked $width $x $y none 0]
  if {$site eq {}} {
    return 0
  }
  lassign $site index left cell_x cell_y
  set nearest [expr {hypot($cell_x + $width / 2.0 - $x, $cell_y - $y)}]
  return [expr {$distance <= $nearest + $reach}]
}

proc diode_distance {iterm net} {
  set best -1
  lassign [diode_centre $iterm] x y
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    lassign [diode_centre $other] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ROWS
proc diode_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $blocked]
}

# The free place nearest (x, y) in whole sites of a row. With track set, sites that
# earlier diodes took are skipped, which is how the floorplan places them legally
# before any other standard cell; later stages leave overlaps to the legalizer.
proc diode_site {rows blocked width x y occupied_var track} {
  upvar $occupied_var occupied
  set best {}
  set best_distance -1
  set order {}
  set index 0
  foreach row $rows {
    lassign $row x0 x1 y0 y1
    lappend order [list [expr {abs(($y0 + $y1) / 2.0 - $y)}] $index]
    incr index
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry vertical index
    if {$best_distance >= 0 && $vertical >= $best_distance} {
      break
    }
    lassign [lindex $rows $index] x0 x1 y0 y1 site orient
    set sites [expr {($x1 - $x0) / $site}]
    set span [expr {int(ceil(double($width) / $site))}]
    if {$sites < $span} {
      continue
    }
    set start [expr {int(round(($x - $x0) / double($site) - $span / 2.0))}]
    set start [expr {max(0, min($sites - $span, $start))}]
    for {set step 0} {$step < 2 * $sites} {incr step} {
      set offset [expr {($step % 2) ? -($step + 1) / 2 : $step / 2}]
      set left [expr {$start + $offset}]
      if {$left < 0 || $left > $sites - $span} {
        if {abs($offset) > $sites} {
          break
        }
        continue
      }
      set cell_x [expr {$x0 + $left * $site}]
      set distance [expr {hypot($cell_x + $width / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
      if {$best_distance >= 0 && abs($offset) * $site > $best_distance} {
        break
      }
      if {$track} {
        set free 1
        for {set taken $left} {$taken < $left + $span} {incr taken} {
          if {[info exists occupied($index,$taken)]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
      }
      set clear 1
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$cell_x < $bx1 && $cell_x + $width > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $index $left $cell_x $y0 $orient $span]
        set best_distance $distance
      }
      break
    }
  }
  return $best
}

# INSERTION
# kinds: which targets get a diode here; status: FIRM with sites tracked, or PLACED
# for the detailed placement that follows to legalize.
proc macro_diodes {label kinds status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_master_name]
  set width [$master getWidth]
  set reach [expr {round($::diode_reach * $dbu)}]
  lassign [diode_rows $block] rows blocked
  set track [expr {$status eq "FIRM"}]
  array set occupied {}

  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^pin_diode_([0-9]+)$} [$inst getName] -> number]} {
      set serial [expr {max($serial, $number + 1)}]
    }
  }

  set counts [dict create input 0 load 0 pad_load 0 placed 0 present 0]
  set worst 0.0
  foreach target [diode_targets $block] {
    lassign $target kind iterm
    if {[lsearch $kinds $kind] < 0} {
      continue
    }
    dict incr counts $kind
    set net [$iterm getNet]
    if {[diode_beside $iterm $rows $blocked $width $reach]} {
      dict incr counts present
      continue
    }
    lassign [diode_centre $iterm] x y
    set site [diode_site $rows $blocked $width $x $y occupied $track]
    if {$site eq {}} {
      error "$label: no row for a diode at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $site index left cell_x cell_y orient span
    for {set taken $left} {$taken < $left + $span} {incr taken} {
      set occupied($index,$taken) 1
    }
    set diode [odb::dbInst_create $block $master pin_diode_$serial]
    incr serial
    $diode setOrient $orient
    $diode setLocation $cell_x $cell_y
    $diode setPlacementStatus $status
    # The ECO holds the input pads' nets dont-touch against buffering, which a diode is not.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    set worst [expr {max($worst, hypot($cell_x + $width / 2.0 - $x, $cell_y - $y) / $dbu)}]
    dict incr counts placed
  }
  puts [format "%s: %d block inputs, %d loads of SRAM and AFE outputs, %d loads of pads, %d diodes already beside, %d placed (%s), farthest %.1f um" \
    $label [dict get $counts input] [dict get $counts load] [dict get $counts pad_load] [dict get $counts present] \
    [dict get $counts placed] $status $worst]
  return [dict get $counts placed]
}

# CHECK
# Returns the targets with no diode on their net within the reach, after legalization.
proc macro_diodes_missing {label} {
  set block [ord::get_db_block]
  set reach [expr {round($::diode_reach * [$block getDbUnitsPerMicron])}]
  set width [[[ord::get_db] findMaster $::diode_master_name] getWidth]
  lassign [diode_rows $block] rows blocked
  set missing {}
  set worst 0
  foreach target [diode_targets $block] {
    lassign $target kind iterm
    if {![diode_beside $iterm $rows $blocked $width $reach]} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      set worst [expr {max($worst, [diode_distance $iterm [$iterm getNet]])}]
    }
  }
  puts [format "%s: %d targets without a diode within %.0f um of the nearest row site, farthest diode %.1f um" $label [llength $missing] \
    $::diode_reach [expr {$worst / double([$block getDbUnitsPerMicron])}]]
  return $missing
}
