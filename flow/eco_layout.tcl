source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SLOTTED PAD STRAPS
# TopMetal2 wider than 30 um needs slits. The north pad straps are 65 um wide, and each
# becomes north-south strips of at most 20 um with 2.5 um between them, which still
# overlap the ring and the pad pin.
set strip [expr {20 * $dbu}]
set slit [expr {round(2.5 * $dbu)}]
set split 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2" || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x1 [$sbox xMin]
      set x2 [$sbox xMax]
      set y1 [$sbox yMin]
      set y2 [$sbox yMax]
      if {min($x2 - $x1, $y2 - $y1) <= 30 * $dbu} {
        continue
      }
      set count [expr {int(ceil(double($x2 - $x1 + $slit) / ($strip + $slit)))}]
      set width [expr {($x2 - $x1 - ($count - 1) * $slit) / $count}]
      odb::dbSBox_destroy $sbox
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x1 + $index * ($width + $slit)}]
        set right [expr {$index == $count - 1 ? $x2 : $left + $width}]
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $left $y1 $right $y2 STRIPE
      }
      incr split
    }
  }
}
puts "eco_layout: $split wide TopMetal2 straps slotted"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
