# KEEP-OUTS
# The TopMetal obstructions only steered pdngen, so they go again.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [lsearch {TopMetal1 TopMetal2} [$layer getName]] >= 0} {
    odb::dbObstruction_destroy $obstruction
  }
}

# NORTH PAD STRAPS
# -connect_to_pads joins pads only along its layers' own directions, and on the north
# side that needs TopMetal1, which the pads' obstructions and their vss rail block for
# VDD. Each north VDD pad gets a TopMetal2 strap from the outer (VDD) ring to its
# TopMetal2 pin, and the core VSS straps under each north VSS pad run on in TopMetal1,
# under the VDD ring, up to the pad's vss rail.
set core [$block getCoreArea]
set tech [ord::get_db_tech]

proc pin_box {inst pin_name layer_name} {
  lassign [[$inst getTransform] getOffset] dx dy
  set best {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      # North pads are mirrored about the x axis (MX).
      set die [list [expr {[$box xMin] + $dx}] [expr {$dy - [$box yMax]}] \
                 [expr {[$box xMax] + $dx}] [expr {$dy - [$box yMin]}]]
      if {$best eq {} || [lindex $die 1] < [lindex $best 1]} {
        set best $die
      }
    }
  }
  return $best
}

proc north_ring {net layer_name core} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name
          && [$sbox yMin] > [$core yMax] && [$sbox getDX] > [$core dx]} {
        return $sbox
      }
    }
  }
  error "pdn_post: no $layer_name ring of [$net getName] above the core"
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_ring [north_ring $vdd TopMetal2 $core]
set vdd_swire [odb::dbSWire_create $vdd ROUTED]
set vss_swire [odb::dbSWire_create $vss ROUTED]
set extensions {}
foreach inst [$block getInsts] {
  if {[[$inst getBBox] yMin] < [$core yMax]} {
    continue
  }
  if {[regexp {^pad_vdd_[0-9]+$} [$inst getName]]} {
    lassign [pin_box $inst vdd TopMetal2] x1 y1 x2 y2
    odb::dbSBox_create $vdd_swire [$tech findLayer TopMetal2] $x1 [$vdd_ring yMin] $x2 $y2 STRIPE
  } elseif {[regexp {^pad_vss_[0-9]+$} [$inst getName]]} {
    lassign [pin_box $inst vss TopMetal1] x1 y1 x2 y2
    set extended 0
    foreach swire [$vss getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox getDY] > [$sbox getDX]
            && [$sbox xMin] >= [[$inst getBBox] xMin] && [$sbox xMax] <= [[$inst getBBox] xMax]
            && [$sbox yMax] > [$core yMax]} {
          lappend extensions [list [$sbox xMin] [$sbox yMax] [$sbox xMax] $y2]
          incr extended
        }
      }
    }
    if {$extended == 0} {
      error "pdn_post: no VSS strap under [$inst getName]"
    }
  }
}
foreach extension $extensions {
  odb::dbSBox_create $vss_swire [$tech findLayer TopMetal1] {*}$extension STRIPE
}

# AFE DIGITAL SUPPLY
# The south side of each core ring runs on in TopMetal2 to below the matching supply pin
# at dre_afe's south-west corner, and a TopMetal1 stub rises into the pin through a via
# array. The stubs end on the pins, so they close no loop around the block.
set afe [$block findInst u_afe]
if {[$afe getOrient] ne "R0"} {
  error "pdn_post: u_afe is [$afe getOrient], the supply feed expects R0"
}
lassign [[$afe getTransform] getOffset] afe_x afe_y
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
set via_inset [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
foreach {net_name pin_name} {VDD dvdd VSS dvss} {
  set net [$block findNet $net_name]
  set pin [lindex [[[$afe getMaster] findMTerm $pin_name] getMPins] 0]
  set box [lindex [$pin getGeometry] 0]
  set pin_x1 [expr {$afe_x + [$box xMin]}]
  set pin_x2 [expr {$afe_x + [$box xMax]}]
  set pin_y2 [expr {$afe_y + [$box yMax]}]

  set ring {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2" && [$sbox yMax] < $afe_y
          && [$sbox xMax] < $afe_x && [$sbox yMin] > [$core yMin] - 40 * [$block getDbUnitsPerMicron]
          && ($ring eq {} || [$sbox xMax] > [lindex $ring 2])} {
        set ring [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {$ring eq {}} {
    error "pdn_post: no south ring of $net_name west of u_afe"
  }
  lassign $ring ring_x1 ring_y1 ring_x2 ring_y2

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] $ring_x2 $ring_y1 $pin_x2 $ring_y2 STRIPE
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $pin_x1 $ring_y1 $pin_x2 $pin_y2 STRIPE
  set vias 0
  for {set x [expr {$pin_x1 + $via_inset}]} {$x <= $pin_x2 - $via_inset} {incr x $via_pitch} {
    for {set y [expr {$ring_y1 + $via_inset}]} {$y <= $ring_y2 - $via_inset} {incr y $via_pitch} {
      odb::dbSBox_create $swire $top_via $x $y STRIPE
      incr vias
    }
  }
  puts "pdn_post: $net_name fed to u_afe/$pin_name through $vias vias"
}

# OVERLAPPING TOPVIA1 ARRAYS
# Where a row's via stack up to a TopMetal1 strap lands on the TopVia1 array of an SRAM's
# Metal5 strap, the two arrays overlap and their cuts break the TopVia1 size and spacing
# rules. The smaller array goes, and the larger one carries both connections.
set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
foreach net [list $vdd $vss] {
  set top_vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
          && [[[$sbox getBlockVia] getTopLayer] getName] eq "TopMetal1"} {
        lappend top_vias [list [expr {[$sbox getDX] * [$sbox getDY]}] $sbox]
      }
    }
  }
  array unset kept
  set removed 0
  foreach entry [lsort -integer -decreasing -index 0 $top_vias] {
    set sbox [lindex $entry 1]
    set first [expr {[$sbox xMin] / $bucket_size}]
    set last [expr {[$sbox xMax] / $bucket_size}]
    set clash 0
    for {set bucket $first} {$bucket <= $last && !$clash} {incr bucket} {
      if {![info exists kept($bucket)]} continue
      foreach other $kept($bucket) {
        if {[$sbox xMin] < [$other xMax] && [$other xMin] < [$sbox xMax]
            && [$sbox yMin] < [$other yMax] && [$other yMin] < [$sbox yMax]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      odb::dbSBox_destroy $sbox
      incr removed
      continue
    }
    for {set bucket $first} {$bucket <= $last} {incr bucket} {
      lappend kept($bucket) $sbox
    }
  }
  puts "pdn_post: [$net getName] lost $removed TopVia1 arrays that overlapped larger ones"
}

# PAD RAILS
unsuppress_message PDN 189
global_connect

# SUPPLY CHECK
# Macros and pads are fixed, so the check runs before any cell is placed.
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS
