foreach name {ODB_FILE BOXES_FILE} {
  if {![info exists ::env($name)]} {
    puts "unit_picture: FAIL $name is not set"
    exit 2
  }
}
if {![file exists $::env(ODB_FILE)]} {
  puts "unit_picture: FAIL $::env(ODB_FILE) is missing"
  exit 2
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {corners} {
  global dbu
  set values {}
  foreach corner $corners {
    lappend values [format %.3f [expr {double($corner) / $dbu}]]
  }
  return [join $values " "]
}

set stream [open $::env(BOXES_FILE) w]
puts $stream "die [microns [corners [$block getDieArea]]]"
puts $stream "core [microns [corners [$block getCoreArea]]]"

# PLACEMENT BLOCKAGES
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $stream "blockage $kind [microns [corners [$blockage getBBox]]]"
}

# INSTANCES
# Fillers, antenna diodes and bond pads belong to no unit and are left out.
set counts [dict create macro 0 pad 0 cell 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || $type in {CORE_ANTENNACELL COVER}} continue
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {[string match PAD* $type]} {
    set kind pad
  } else {
    set kind cell
  }
  dict incr counts $kind
  puts $stream "$kind [$inst getName] [$master getName] [microns [corners [$inst getBBox]]]"

  # Signal pins of a macro, which show the side they face
  if {$kind eq "macro"} {
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      puts $stream "pin [$inst getName] [microns [corners [$iterm getBBox]]]"
      incr pins
    }
    if {$pins == 0} {
      puts "unit_picture: FAIL macro [$inst getName] has no signal pin"
      exit 1
    }
  }
}
close $stream

dict for {kind count} $counts {
  if {$count == 0} {
    puts "unit_picture: FAIL no $kind instance in $::env(ODB_FILE)"
    exit 1
  }
}
puts "unit_picture: [dict get $counts cell] cells, [dict get $counts macro] macros,\
  [dict get $counts pad] pad cells from $::env(ODB_FILE)"
