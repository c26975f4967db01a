# Fault test of the ECO's stop on nets left without wires (flow/eco.tcl).
# The check under test is read from flow/eco.tcl itself, not copied: the procedure
# open_nets and the stop after the last routing. On the finished database the stop must
# pass; with the wires of one routed signal net destroyed, it must stop the session and
# name that net. Nothing is written back: the database is read, changed in memory only.
set eco [file join [file dirname [info script]] eco.tcl]
set channel [open $eco]
set lines [split [read $channel] "\n"]
close $channel

proc fail {message} {
  puts "eco_open_fault: FAIL $message"
  exit 1
}

# The lines from the first that starts with $first through the first complete command.
proc take {lines first} {
  set at [lsearch -glob $lines "$first*"]
  if {$at < 0} {
    fail "flow/eco.tcl has no line starting '$first'"
  }
  set text ""
  foreach line [lrange $lines $at end] {
    append text $line "\n"
    if {[info complete $text]} {
      return $text
    }
  }
  fail "'$first' in flow/eco.tcl never completes"
}

# The stop: from 'set open [open_nets $block]' through the line that reports no open net.
proc take_stop {lines} {
  set at [lsearch -exact $lines {set open [open_nets $block]}]
  set end [lsearch -glob $lines {puts "eco: 0 nets without wires"}]
  if {$at < 0 || $end < $at} {
    fail "flow/eco.tcl has no stop on open nets after the last routing"
  }
  return [join [lrange $lines $at $end] "\n"]
}

eval [take $lines "proc open_nets "]
set stop [take_stop $lines]

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The finished database: the stop passes.
if {[catch {eval $stop} message]} {
  fail "the stop fired on the finished database: $message"
}
puts "eco_open_fault: finished database passes"

# One routed signal net loses its wires, as a diode's net did in release 1.2's first run.
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] >= 2 && [string match "u_core/*" [$net getName]]} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  fail "no routed signal net inside u_core to take the wires off"
}
set name [$victim getName]
odb::dbWire_destroy [$victim getWire]
if {![catch {eval $stop} message]} {
  fail "the stop passed with the wires of $name destroyed"
}
if {![string match "eco: 1 nets left without wires: *" $message] || [string first $name $message] < 0} {
  fail "the stop fired with '$message', which does not name $name alone"
}
puts "eco_open_fault: planted open net stops the stage: $message"
puts "eco_open_fault: PASS"
