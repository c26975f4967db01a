set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set ::trunk_spacing $::env(CTS_TRUNK_SPACING)

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A chain of buffers from a driven net toward a point, one buffer every spacing um or
# less along the straight line, the last one on the point. Returns the chain's output net.
proc buffer_chain {net from to count prefix} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $::buffer_master $name]
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lappend ::clock_trunk $name
    set net $output
  }
  return $net
}

proc hops {from to} {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  return [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CLOCK SOURCE
set pad_pin [[$block findInst pad_clk] findITerm p2c]
set source_net [$pad_pin getNet]
set ::clock_trunk {}

# SRAM CLOCK GATES
# The SRAM clock gates leave the tree here and are hung on it after it is built, at
# the point that clocks each SRAM early by the stated offset.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm A_CLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      set clock_pin [$gate findITerm CLK]
      if {[$clock_pin getNet] ne $source_net} {
        error "cts: [$gate getName] is not clocked from the clk pad"
      }
      $clock_pin disconnect
      lappend ::sram_gates [$gate getName]
    }
  }
}
puts "cts: [llength $::sram_gates] SRAM clock gates held back"

# DIVIDERS
# Each divided clock starts at a clock mux whose functional input comes from its
# divider, through buffers or an inverter at most. The placer may leave the divider
# far from its mux, and the wire between them would slow the whole divided clock,
# so the divider and any cell between them move beside the mux. The divider leaves
# the tree here and gets a branch of its own from the root. The mux is fixed, since
# the tree builder otherwise moves it toward its sinks.
set dividers {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach pin [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] findITerm A0] eq "NULL"} {
      continue
    }
    set mux [$iterm getInst]
    set divider [[[[$mux findITerm A0] getNet] getFirstOutput] getInst]
    set chain [list $divider]
    while {[$divider findITerm CLK] eq "NULL"} {
      set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
      lappend chain $divider
    }
    lassign [$mux getLocation] x y
    $mux setPlacementStatus FIRM
    foreach inst $chain {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    [$divider findITerm CLK] disconnect
    lappend dividers [get_name $clock] $divider [location [$mux findITerm X]]
  }
}

# SINKS
set sinks {}
foreach iterm [$source_net getITerms] {
  if {$iterm ne $pad_pin && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
    lappend sinks [list $iterm {*}[location $iterm]]
  }
}

# TRUNK
# The pad sits beside hist1, so the trunk starts just east of the macros on the pad's
# row and runs straight to the centre of the sinks, the root of the branches.
lassign [location $pad_pin] pad_x pad_y
set core [$block getCoreArea]
set start_x [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] <= [micron $pad_y] && [$box yMax] >= [micron $pad_y] && [$box xMin] <= [$core xMin] + $dbu} {
      set start_x [expr {max($start_x, [$box xMax] / double($dbu) + 10.0)}]
    }
  }
}
set start [list $start_x $pad_y]
set root [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}] \
               [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]]
set trunk_net [buffer_chain $source_net $start $start 1 clk_trunk_start]
set trunk_net [buffer_chain $trunk_net $start $root [hops $start $root] clk_trunk]
puts [format "cts: trunk from (%.1f, %.1f) to the centre of the sinks (%.1f, %.1f), %d buffers" \
  {*}$start {*}$root [llength $::clock_trunk]]

# The centre of a half that wraps the inner corner can fall on dre_afe or its strips.
# Its buffer then goes to the nearer edge of the keep-out, 10 um outside it.
proc outside_keepout {x y} {
  lassign $::keepout kx0 ky0 kx1 ky1
  if {$x <= $kx0 || $y >= $ky1} {
    return [list $x $y]
  }
  if {$x - $kx0 < $ky1 - $y} {
    return [list [expr {$kx0 - 10.0}] $y]
  }
  return [list $x [expr {$ky1 + 10.0}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set ::keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# BRANCHES
# Below the root the sinks are halved again and again at the median of the wider side
# of their spread, and each half gets a buffer at its centre, CTS_BRANCH_LEVELS times.
# Every sink then lies the same number of trunk stages below the pad, and every tap
# serves the same number of sinks over a small area, so the trees built below the taps
# come out alike.
proc branch {net sinks level name} {
  if {$level == 0} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::tap_nets [$net getName]
    return
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  foreach side {0 1} part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    lassign [outside_keepout $x $y] x y
    set child [buffer_chain $net [list $x $y] [list $x $y] 1 ${name}${side}]
    branch $child $part [expr {$level - 1}] ${name}${side}
  }
}

set ::tap_nets {}
branch $trunk_net $sinks $::env(CTS_BRANCH_LEVELS) clk_branch_
puts [format "cts: %d taps below the root, %d branch levels, %.0f sinks a tap" [llength $::tap_nets] \
  $::env(CTS_BRANCH_LEVELS) [expr {double([llength $sinks]) / [llength $::tap_nets]}]]

# DIVIDER BRANCHES
foreach {clock divider point} $dividers {
  set net [buffer_chain $trunk_net $root $point [hops $root $point] clk_$clock]
  [$divider findITerm CLK] connect $net
  puts [format "cts: %s divider beside its mux at (%.1f, %.1f), branch of %d buffers" $clock {*}$point [hops $root $point]]
}

# TREE NETS
# The tree builder gets every net that clocks registers, so it rebuilds none of the
# trunk. Gated and divided clocks are listed too, or they get no tree. Inverted clocks
# are first cloned at their registers, as the stock step does, and their tree is built
# on the net ahead of the clones.
repair_clock_inverters
set clock_nets $::tap_nets
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [regsub {_net$} [$net getName] {}] in $::clock_trunk} {
    continue
  }
  if {[$net getName] ni $clock_nets && [llength [$net getITerms]] > 2} {
    lappend clock_nets [$net getName]
  }
}
puts "cts: [llength $clock_nets] nets for the tree builder"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_TRUNK_BUFFER) -root_buf $::env(CTS_TRUNK_BUFFER) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets " "]]
