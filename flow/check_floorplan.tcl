set failures 0
set script_dir [file dirname [file normalize [info script]]]

proc report {ok item message} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $item: $message"
  } else {
    puts "check_floorplan: FAIL $item: $message"
    incr failures
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_text {x1 y1 x2 y2} {
  return "([microns $x1], [microns $y1]) - ([microns $x2], [microns $y2])"
}

proc overlaps {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Master coordinates to die coordinates, for the orientations a macro can take.
proc to_die {inst x y} {
  lassign [[$inst getTransform] getOffset] dx dy
  switch [$inst getOrient] {
    R0 { set point [list $x $y] }
    R90 { set point [list [expr {-$y}] $x] }
    R180 { set point [list [expr {-$x}] [expr {-$y}]] }
    R270 { set point [list $y [expr {-$x}]] }
    MX { set point [list $x [expr {-$y}]] }
    MY { set point [list [expr {-$x}] $y] }
    MXR90 { set point [list $y $x] }
    MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
  }
  return [list [expr {[lindex $point 0] + $dx}] [expr {[lindex $point 1] + $dy}]]
}

proc box_to_die {inst box} {
  lassign [to_die $inst [$box xMin] [$box yMin]] x1 y1
  lassign [to_die $inst [$box xMax] [$box yMax]] x2 y2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc is_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
}

proc run_checks {} {
  set odb_file $::env(FLOORPLAN_ODB)
  set target $::env(L_UTIL_TARGET)
  set tolerance $::env(L_UTIL_TOLERANCE)
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # UTILIZATION OF THE L
  source [file join $::script_dir util_l.tcl]
  set deviation [expr {abs($::l_utilization - $target)}]
  report [expr {$deviation <= $tolerance}] l_utilization \
    [format "%.1f %% against a target of %.1f %% +/- %.1f" $::l_utilization $target $tolerance]

  # KEEP-OUT
  # dre_afe fills the core's south-east corner, its bottom edge on the CORE_AREA edge below
  # the first row. The hard blockage is dre_afe with the specification's 40 um strips
  # along its west and north edges.
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  set afe [[$block findInst u_afe] getBBox]
  set strip [expr {40 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set problems {}
  if {[$afe xMax] != [$core xMax] || [$afe yMin] > [$core yMin] || [$core yMin] - [$afe yMin] >= $row_height} {
    lappend problems "u_afe is not in the core's south-east corner"
  }
  if {[$keepout xMin] != [$afe xMin] - $strip || [$keepout yMax] != [$afe yMax] + $strip} {
    lappend problems "strips of [microns [expr {[$afe xMin] - [$keepout xMin]}]] um west and\
      [microns [expr {[$keepout yMax] - [$afe yMax]}]] um north"
  }
  if {[$keepout xMax] < [$core xMax] || [$keepout yMin] > [$core yMin]} {
    lappend problems "the blockage stops short of the core's south or east edge"
  }
  report [expr {[llength $problems] == 0}] keepout_shape \
    "u_afe at [box_text [$afe xMin] [$afe yMin] [$afe xMax] [$afe yMax]], blockage\
    [box_text [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] [join $problems {, }]"

  # No cell may sit on dre_afe or its strips, and no core supply metal on them or
  # between dre_afe and its south and east pads.
  set pad_south [$core yMin]
  set pad_east [$core xMax]
  foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin] && [$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax]} {
      set pad_south [expr {min($pad_south, [$box yMax])}]
    }
    if {[$box xMin] >= [$core xMax] && [$box yMin] >= [$keepout yMin] && [$box yMax] <= [$keepout yMax]} {
      set pad_east [expr {max($pad_east, [$box xMin])}]
    }
  }
  set zone [list [$keepout xMin] $pad_south $pad_east [$keepout yMax]]

  set intruders {}
  foreach inst [$block getInsts] {
    if {![is_cell $inst] || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]} {
      lappend intruders "[$inst getName] at [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }
  report [expr {[llength $intruders] == 0}] keepout_cells \
    "[llength $intruders] cells on dre_afe or its strips [lrange $intruders 0 4]"

  # SRAM HALO
  # No cell may stand within SRAM_HALO of an SRAM, or its N-well comes closer than
  # NW.b1 allows to the macro's own.
  set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  set close {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
      if {[overlaps [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
            [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}] \
            [$sram xMin] [$sram yMin] [$sram xMax] [$sram yMax]]} {
        lappend close "[$inst getName] at [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        break
      }
    }
  }
  report [expr {[llength $srams] == 9 && [llength $close] == 0}] sram_halo \
    "[llength $close] cells within $::env(SRAM_HALO) um of the [llength $srams] SRAMs [lrange $close 0 4]"

  # The feeds of dre_afe's own supply pins enter below its south-west corner and end
  # on the pins, so that corner is no part of the zone.
  set feed [list [expr {[$afe xMin] - 80 * $dbu}] $pad_south [expr {[$afe xMin] + 40 * $dbu}] [expr {[$afe yMin] + 5 * $dbu}]]
  set shapes {}
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] >= [lindex $feed 0] && [$sbox yMin] >= [lindex $feed 1]
            && [$sbox xMax] <= [lindex $feed 2] && [$sbox yMax] <= [lindex $feed 3]} {
          continue
        }
        if {[overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] {*}$zone]} {
          if {[$sbox isVia]} {
            set layer via
          } else {
            set layer [[$sbox getTechLayer] getName]
          }
          lappend shapes "[$net getName] $layer [box_text [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]"
        }
      }
    }
  }
  report [expr {[llength $shapes] == 0}] keepout_grid \
    "[llength $shapes] supply shapes in [box_text {*}$zone] [lrange $shapes 0 4]"

  # SRAM PIN SIDES
  # Each SRAM has its pins on one edge of its own. The expected edge follows the data flow.
  set expected {hist0 east hist1 east hist2 west hist3 west coef north look0 south look1 east look2 south look3 west}
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  foreach {name side} $expected {
    set found {}
    foreach inst $srams {
      if {[regexp "(^|\[./\])${name}\[./\]macro\$" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      report 0 sram_side/$name "expected one SRAM named $name, found [llength $found]"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set px1 [$box xMax]
    set py1 [$box yMax]
    set px2 [$box xMin]
    set py2 [$box yMin]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set px1 [expr {min($px1, [$pin xMin])}]
      set py1 [expr {min($py1, [$pin yMin])}]
      set px2 [expr {max($px2, [$pin xMax])}]
      set py2 [expr {max($py2, [$pin yMax])}]
    }
    if {$py2 <= [$box yMin] + $dbu} {
      set pin_side south
    } elseif {$py1 >= [$box yMax] - $dbu} {
      set pin_side north
    } elseif {$px2 <= [$box xMin] + $dbu} {
      set pin_side west
    } elseif {$px1 >= [$box xMax] - $dbu} {
      set pin_side east
    } else {
      set pin_side none
    }
    report [expr {$pin_side eq $side}] sram_side/$name "pins face $pin_side ([$inst getOrient]), expected $side"

    # The 30 um in front of the pins must lie in the core, clear of other macros and the
    # keep-out, and hold placed cells.
    set depth [expr {30 * $dbu}]
    switch $pin_side {
      south { set front [list $px1 [expr {$py1 - $depth}] $px2 $py1] }
      north { set front [list $px1 $py2 $px2 [expr {$py2 + $depth}]] }
      west { set front [list [expr {$px1 - $depth}] $py1 $px1 $py2] }
      east { set front [list $px2 $py1 [expr {$px2 + $depth}] $py2] }
      default { set front {} }
    }
    if {$front eq {}} {
      report 0 sram_front/$name "no pin edge"
      continue
    }
    lassign $front fx1 fy1 fx2 fy2
    set problems {}
    if {$fx1 < [$core xMin] || $fy1 < [$core yMin] || $fx2 > [$core xMax] || $fy2 > [$core yMax]} {
      lappend problems "leaves the core"
    }
    if {[overlaps {*}$front [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]} {
      lappend problems "meets the dre_afe keep-out"
    }
    set cells 0
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {![overlaps {*}$front [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]} {
        continue
      }
      if {[[$other getMaster] isBlock] && $other ne $inst} {
        lappend problems "meets [$other getName]"
      } elseif {[is_cell $other] && [$other getPlacementStatus] ne "UNPLACED"} {
        incr cells
      }
    }
    if {$cells == 0} {
      lappend problems "holds no placed cell"
    }
    report [expr {[llength $problems] == 0}] sram_front/$name \
      "pins face [box_text {*}$front] with $cells cells [join $problems {, }]"
  }

  # SRAM SUPPLY PINS
  # Every Metal4 stripe of VDD!, VDDARRAY! and VSS! needs a via of its own net.
  set metal4 [$tech findLayer Metal4]
  foreach inst $srams {
    set missing 0
    set stripes 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
        continue
      }
      set net [$iterm getNet]
      set vias {}
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
              continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
              set via [$sbox getTechVia]
            }
            if {[$via getBottomLayer] eq $metal4} {
              lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
          }
        }
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $metal4} {
            continue
          }
          incr stripes
          set stripe [box_to_die $inst $geometry]
          set hit 0
          foreach via $vias {
            if {[overlaps {*}$stripe {*}$via]} {
              set hit 1
              break
            }
          }
          if {!$hit} {
            incr missing
          }
        }
      }
    }
    report [expr {$missing == 0 && $stripes > 0}] sram_supply/[$inst getName] \
      "[expr {$stripes - $missing}] of $stripes supply stripes reached"
  }

  # ROUTING LAYERS
  # Signals stay on Metal5 and below. TopMetal1 and TopMetal2 carry only the grid.
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  set max_level [$block getMaxRoutingLayer]
  report [expr {$max_level > 0 && $max_level <= $top_level}] routing_layer \
    "signal routing limited to routing level $max_level, Metal5 is level $top_level"
  if {[info exists ::env(MAX_ROUTING_LAYER)]} {
    set layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
    report [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}] routing_setting \
      "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
  }
  set high {}
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] guide on [[$guide getLayer] getName]"
      }
    }
    foreach layer [wire_layers $net] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] wire on $layer"
      }
    }
  }
  report [expr {[llength $high] == 0}] routing_above_metal5 \
    "[llength $high] signal wires or guides above Metal5 [lrange $high 0 4]"

  # SCAN CHAINS
  set lengths {}
  foreach chain {0 1 2 3} {
    lappend lengths [trace_chain $block $chain]
  }
  # Chains may differ by one flop, since the flop count need not divide by four.
  set ok [expr {[lsearch -exact $lengths none] < 0 && [lsearch -exact $lengths broken] < 0}]
  # Every scan flop must sit on a chain.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$ok} {
    set sorted [lsort -integer $lengths]
    set ok [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1 && [tcl::mathop::+ {*}$lengths] == $scan_flops}]
  }
  report $ok scan_chains "lengths [join $lengths {, }] for scan_in\[0\] to scan_in\[3\], $scan_flops scan flops"
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_ITERM || $opcode == $::odb::dbWireDecoder_BTERM
              || $opcode == $::odb::dbWireDecoder_RULE} {
      continue
    } else {
      set layer [$decoder getLayer]
    }
    lappend layers [$layer getName]
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort -unique $layers]
}

# Follows scan_in[index] through buffers and lock-up latches to scan-data pins
# (SCD) and from each scan flop's Q on, until the scan_out[index] pad is reached.
# Output net of an instance, or NULL.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Whether a net is the scan-out pad's net or drives it through buffers, which
# repair inserts on a long wire to the pad.
proc buffered_to {net end_net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {$net eq $end_net} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        set next [output_net $inst]
      }
    }
    set net $next
  }
  return 0
}

# What a chain net reaches through buffers, inverters and delay cells: the scan
# flops whose SCD it drives, and whether it reaches the scan-out pad's net, also
# through the test_mode gate in front of that pad.
proc chain_reach {net end_net} {
  set flops {}
  set at_end 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $current] >= 0} continue
    lappend seen $current
    if {$current eq $end_net} {
      set at_end 1
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend pending [output_net $inst]
      } elseif {[regexp {^sg13g2_and2} $master] && [buffered_to [output_net $inst] $end_net]} {
        set at_end 1
      }
    }
  }
  return [list $flops $at_end]
}

proc trace_chain {block index} {
  set pad_in [$block findInst pad_scan_in_$index]
  set pad_out [$block findInst pad_scan_out_$index]
  if {$pad_in eq "NULL" || $pad_out eq "NULL"} {
    return broken
  }
  set net [[$pad_in findITerm p2c] getNet]
  set end_net [[$pad_out findITerm c2p] getNet]
  set flops 0
  set visited {}
  while {$net ne "NULL"} {
    lassign [chain_reach $net $end_net] next at_end
    if {[llength $next] == 0} {
      return [expr {$flops == 0 ? "none" : ($at_end ? $flops : "broken")}]
    }
    if {[llength $next] > 1 || $at_end} {
      return broken
    }
    set inst [lindex $next 0]
    if {[lsearch -exact $visited $inst] >= 0} {
      return broken
    }
    lappend visited $inst
    incr flops
    set net [output_net $inst]
  }
  return [expr {$flops == 0 ? "none" : "broken"}]
}

if {[catch {run_checks} message]} {
  puts "check_floorplan: FAIL could not run: $message"
  exit 2
}
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
