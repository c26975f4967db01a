set odb $::env(PAD_ORDER_ODB)
set csv $::env(PAD_ORDER_CSV)

proc fail {message} {
  puts "pad_order: FAIL $message"
  exit 1
}

if {![file exists $odb]} {
  fail "missing database $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb"
}
set micron [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# SIDES
# A cell's side is the die edge nearest to it. Positions run from the die's lower left
# corner, west to east on the north and south sides and south to north on the others.
proc side_of {box} {
  global die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

proc along {side box} {
  if {$side in {north south}} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [string map {\\ ""} [[$iterm getNet] getName]]
}

# BOND PADS
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} {
    lappend bond_pads $inst
  }
}

# PAD CELLS
# The supply pads carry the net of their own supply pin.
set supply_pin {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set side [side_of $box]
  lassign [along $side $box] start end

  if {[dict exists $supply_pin $master]} {
    set signal [pin_net $inst [dict get $supply_pin $master]]
    set core $signal
  } else {
    set signal [pin_net $inst pad]
    set core ""
    foreach pin {p2c c2p padres} {
      if {[set net [pin_net $inst $pin]] ne ""} {
        set core $net
      }
    }
  }
  if {$signal eq "" || $core eq ""} {
    fail "[$inst getName] ($master) has no net on its pad or core side"
  }

  set bond ""
  foreach candidate $bond_pads {
    set bond_box [$candidate getBBox]
    lassign [along $side $bond_box] low high
    set centre [expr {($low + $high) / 2.0}]
    if {[side_of $bond_box] eq $side && $centre > $start && $centre < $end} {
      set bond $bond_box
    }
  }
  if {$bond eq ""} {
    fail "[$inst getName] has no bond pad"
  }

  lappend rows [list $side $start [$inst getName] $end $master $signal $core \
    [expr {([$bond xMin] + [$bond xMax]) / 2.0 / $micron}] [expr {([$bond yMin] + [$bond yMax]) / 2.0 / $micron}]]
}

if {[llength $rows] != [llength $bond_pads]} {
  fail "[llength $rows] pad cells against [llength $bond_pads] bond pads"
}

# CSV
proc by_side_and_start {a b} {
  set order {west 0 north 1 east 2 south 3}
  set difference [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$difference == 0} {
    set difference [expr {[lindex $a 1] - [lindex $b 1]}]
  }
  return $difference
}

set channel [open $csv.part w]
puts $channel "pad,side,start_um,centre_um,master,signal,core_net,bond_x_um,bond_y_um"
set counts {}
foreach row [lsort -command by_side_and_start $rows] {
  lassign $row side start name end master signal core bond_x bond_y
  puts $channel [format "%s,%s,%.3f,%.3f,%s,%s,%s,%.3f,%.3f" $name $side [expr {$start / $micron}] \
    [expr {($start + $end) / 2.0 / $micron}] $master $signal $core $bond_x $bond_y]
  dict incr counts $side
}
close $channel
file rename -force $csv.part $csv
puts "pad_order: [llength $rows] pads ($counts) written to $csv"
