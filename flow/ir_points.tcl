proc fail {message} {
  puts "ir_points: FAIL $message"
  exit 2
}

foreach name {ODB_FILE POINTS_FILE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(ODB_FILE)]} { fail "$::env(ODB_FILE) is missing" }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(POINTS_FILE) w]

proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc box {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }
proc emit {args} { puts $::out [join $args \t] }

# OUTLINE
# The inner corner of the L is the keep-out's north-west corner, and the dense strap
# zone reaches half an arm's width from it, as flow/pdn.tcl builds it.
emit die {*}[box [$block getDieArea]]
set core [$block getCoreArea]
emit core {*}[box $core]
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
if {$keepout eq ""} { fail "no hard placement blockage (the AFE keep-out) in the database" }
emit keepout {*}[box $keepout]
set afe [$block findInst u_afe]
if {$afe eq "NULL"} { fail "no u_afe in the database" }
emit afe {*}[box [$afe getBBox]]
set reach_x [expr {([$keepout xMin] - [$core xMin]) / 2}]
set reach_y [expr {([$core yMax] - [$keepout yMax]) / 2}]
emit zone [um [expr {[$keepout xMin] - $reach_x}]] [um [expr {[$keepout yMax] - $reach_y}]] \
  [um [expr {[$keepout xMin] + $reach_x}]] [um [expr {[$keepout yMax] + $reach_y}]]

# SUPPLY PADS AND FEEDS
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} { fail "no $net net" }
  foreach port [$found getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] { emit feed $net [[$shape getTechLayer] getName] {*}[box $shape] }
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^pad_(vdd|vss)_[0-9]+$} [$inst getName]] && [[$inst getMaster] isPad]} {
    emit pad [$inst getName] [string toupper [lindex [split [$inst getName] _] 1]] {*}[box [$inst getBBox]]
  }
}

# SRAM SUPPLY PINS
# The pin shapes are placed by hand, because the transform's own apply takes no
# rectangle from Tcl.
proc orient_point {orient x y origin_x origin_y} {
  switch $orient {
    R0 { set point [list $x $y] }
    R90 { set point [list [expr {-$y}] $x] }
    R180 { set point [list [expr {-$x}] [expr {-$y}]] }
    R270 { set point [list $y [expr {-$x}]] }
    MY { set point [list [expr {-$x}] $y] }
    MX { set point [list $x [expr {-$y}]] }
    MXR90 { set point [list $y $x] }
    MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    default { fail "orientation $orient" }
  }
  list [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  emit sram [$inst getName] [$master getName] {*}[box [$inst getBBox]]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {VDD! VDDARRAY! VSS!}} continue
    set shapes 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set corners {}
        foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
          lappend corners {*}[orient_point $orient $x $y $origin_x $origin_y]
        }
        lassign $corners x0 y0 x1 y1
        emit sram_pin [$inst getName] $pin [[$geometry getTechLayer] getName] \
          [um [expr {min($x0, $x1)}]] [um [expr {min($y0, $y1)}]] [um [expr {max($x0, $x1)}]] [um [expr {max($y0, $y1)}]]
        incr shapes
      }
    }
    if {$shapes == 0} { fail "[$inst getName]/$pin has no pin shape" }
  }
}

# CLOCK CELLS
# A clock cell drives a net that the clock tree marks as a clock: tree buffers, clock
# gates, muxes and inverters. The clock pads are left out, as their current is.
set clocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      emit clock [$inst getName] [$master getName] {*}[box [$inst getBBox]]
      incr clocks
      break
    }
  }
}
if {$clocks == 0} { fail "no clock cell in $::env(ODB_FILE)" }

# CELLS IN USE
set used {}
foreach inst [$block getInsts] { dict incr used [[$inst getMaster] getName] }
dict for {master count} $used { emit master $master $count }
close $out
puts "ir_points: $clocks clock cells, [dict size $used] masters, $::env(POINTS_FILE)"
