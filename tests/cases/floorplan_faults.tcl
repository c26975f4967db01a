read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set afe [[$block findInst u_afe] getBBox]
set core [$block getCoreArea]

switch $::env(FAULT) {
  cell_in_strip {
    # One placed cell moves into the west strip, halfway up dre_afe.
    set x [expr {[$afe xMin] - 30 * $dbu}]
    set y [expr {([$afe yMin] + [$afe yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        puts "fault: [$inst getName] moved to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        break
      }
    }
  }
  grid_in_strip {
    # A VDD strap on TopMetal1 runs down the north strip.
    set x [expr {[$afe xMin] + 340 * $dbu}]
    set y [expr {[$afe yMax] + 2 * $dbu}]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x $y [expr {$x + 4 * $dbu}] [expr {$y + 36 * $dbu}] STRIPE
    puts "fault: VDD TopMetal1 strap at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  strap_to_pads {
    # A VSS strap on TopMetal1 runs from the south pads up to dre_afe, 300 um east of
    # the corner where its own supply feeds enter.
    set x [expr {[$afe xMin] + 300 * $dbu}]
    set y [expr {[$afe yMin] - 30 * $dbu}]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x $y [expr {$x + 4 * $dbu}] [$afe yMin] STRIPE
    puts "fault: VSS TopMetal1 strap at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  afe_moved {
    # dre_afe moves 40 um west, into its own west strip.
    set inst [$block findInst u_afe]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$afe xMin] - 40 * $dbu}] [$afe yMin]
    $inst setPlacementStatus FIRM
    puts "fault: u_afe moved 40 um west"
  }
  cell_by_sram {
    # One placed cell moves to 1.9 um east of hist0, halfway up it.
    set sram [[$block findInst u_core/hist0/macro] getBBox]
    set x [expr {[$sram xMax] + round(1.9 * $dbu)}]
    set y [expr {([$sram yMin] + [$sram yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        puts "fault: [$inst getName] moved to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        break
      }
    }
  }
  sram_flipped {
    # hist0 turns its pins to the core's west edge.
    set inst [$block findInst u_core/hist0/macro]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to R270"
  }
  wire_on_topmetal {
    # A signal wire on TopMetal1.
    set net [$block findNet core_clk]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer TopMetal1] ROUTED
    set x [expr {[$core xMin] + 240 * $dbu}]
    set y [expr {[$afe yMax] + 140 * $dbu}]
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 100 * $dbu}]
    $encoder end
    puts "fault: [$net getName] gets a TopMetal1 wire"
  }
  short_chain {
    # The second flop of chain 2 takes scan_in[2] directly, so the first flop leaves the chain.
    set net [[[$block findInst pad_scan_in_2] findITerm p2c] getNet]
    set first ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set first [$iterm getInst]
      }
    }
    set first_q [[$first findITerm Q] getNet]
    foreach iterm [$first_q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set first_scd [$first findITerm SCD]
    $first_scd disconnect
    $first_scd connect $first_q
    puts "fault: [$first getName] taken out of chain 2"
  }
  default {
    error "unknown FAULT $::env(FAULT)"
  }
}

write_db $::env(FAULT_ODB)
