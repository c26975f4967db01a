set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::delay_count 0
set ::delay_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set sram_offset [expr {$::env(SRAM_CLOCK_OFFSET) * 1e-9}]
set tolerance [expr {$::env(CTS_BALANCE_TOLERANCE) * 1e-9}]
set step [expr {$::env(CTS_BALANCE_STEP) * 1e-9}]

# Late slow-corner arrival of a clock at a pin, for the edge that the pin sees, less the
# ideal time of the clock's source edge.
proc clock_arrival {iterm {clock clk} {edge rise}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set paths [$vertex path_iterator $edge max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# The clock pin's edge that launches the register.
proc active_edge {iterm} {
  set active ""
  set edges [[lindex [[sta::find_pin [$iterm getName]] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Mean arrival over the registers of a clock. Dividers are nodes of the divided
# clocks' trees and no sinks.
proc clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getInst] in $::dividers} {
      continue
    }
    set edge [active_edge $iterm]
    set time [expr {$edge eq "" ? "" : [clock_arrival $iterm $clock $edge]}]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc distance {inst1 inst2} {
  set box1 [$inst1 getBBox]
  set box2 [$inst2 getBBox]
  return [expr {abs([$box1 xMin] - [$box2 xMin]) + abs([$box1 yMin] - [$box2 yMin])}]
}

proc loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc driver_arrival {net} {
  return [clock_arrival [$net getFirstOutput]]
}

# The ungated clk tree: every net below the clk pad reached through buffers alone.
# Only the trunk, branch and divider branch nets are offered. A pin hung below a tap
# would move with the delay buffers that the taps get at the end, and on a leaf net it
# would slow a leaf buffer sized to its loads. Nets inside delay chains and the tree
# builder's nets are passed through.
proc tree_nets {} {
  set found {}
  set pending [list [[[[ord::get_db_block] findInst pad_clk] findITerm p2c] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[regexp {^clk_(trunk|branch_|mod_clk|bclk)} [$inst getName]]} {
      set time [clock_arrival $driver]
      if {$time ne ""} {
        lappend found [list $net $inst $time]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc update {} {
  estimate_parasitics -placement
  set ::tree_nets [tree_nets]
}

# Move a clock pin to the tree net within reach (um) whose arrival lies closest to a
# target, or with early set, closest at or before it.
proc hang {iterm target reach {early 0}} {
  set inst [$iterm getInst]
  set reach [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  foreach entry $::tree_nets {
    lassign $entry net driver time
    if {$net eq [$iterm getNet]} {
      set free 1
    } else {
      set free [expr {[loads $net] < $::env(CTS_CLUSTER_SIZE)}]
    }
    if {!$free || [distance $driver $inst] > $reach || ($early && $time > $target)} {
      continue
    }
    set error [expr {abs($time - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  if {$best eq "" && $early} {
    return [hang $iterm $target [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
  # Most registers sit behind gates, so a pin can stand far from a tree net with room.
  # The reach then doubles, up to four times, and the last sizing pass below takes up
  # the longer wire.
  set micron [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$best eq "" && $micron < 4 * $::env(CTS_SRAM_REACH)} {
    puts [format "post_cts: no tree net with room within %.0f um of %s, reach doubled" $micron [$inst getName]]
    return [hang $iterm $target [expr {2 * $micron}]]
  }
  if {$best eq ""} {
    error "post_cts: no tree net within $reach of [$inst getName]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [lindex $best 0]
}

# Delay buffers ahead of a clock pin, placed beside its instance.
proc delay_pin {iterm count} {
  set block [ord::get_db_block]
  set box [[$iterm getInst] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set name clkdelay_[incr ::delay_count]
    set inst [odb::dbInst_create $block $::delay_master $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $iterm connect $output
  }
}

# GENERATED CLOCK SOURCES
# Each divided clock starts at a clock mux whose functional input comes from its
# divider, through buffers or an inverter at most.
set divided {}
set ::dividers {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach pin [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] findITerm A0] eq "NULL"} {
      continue
    }
    set divider [[[[[$iterm getInst] findITerm A0] getNet] getFirstOutput] getInst]
    while {[$divider findITerm CLK] eq "NULL"} {
      set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
    }
    lappend ::dividers $divider
    lappend divided [get_name $clock] $divider
  }
}

set_propagated_clock [all_clocks]

# UNLOADED BUFFERS
# A buffer or inverter that drives nothing still switches. The tree builder leaves
# dummy loads (clkload*, 462 in the release 1.2 run), and moving a gate off the tree
# builder's nets leaves the buffers that drove it alone with no load. Each goes, and so does a driver that it leaves without
# a load in turn.
proc remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {$output eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend unloaded $inst
      }
    }
    if {[llength $unloaded] == 0} {
      return $removed
    }
    foreach inst $unloaded {
      set master [[$inst getMaster] getName]
      set net [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
puts "post_cts: [remove_unloaded] clock buffers without a load removed after the tree builder"

# CLOCK FANOUT
# The tree builder can leave a buffer with more loads than the fanout limit (the root
# below the crossfade multiplier gate drove 16 in the release 1.2 run). Such a buffer
# gets copies beside it on the same input net, and its loads, sorted by position, are
# shared among them.
set split 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set copies [expr {int(ceil([llength $loads] / double($::env(CTS_CLUSTER_SIZE))))}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set share [expr {int(ceil([llength $loads] / double($copies)))}]
  for {set index 1} {$index < $copies} {incr index} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$index]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_split$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach entry [lrange $sorted [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $copy_net
    }
    incr split
  }
}
global_connect
puts "post_cts: $split buffer copies for clock nets over the fanout limit"

# CLOCK BUFFER SIZES
# Every buffer that drives registers or gates takes the smallest size of CTS_BUF_LIST
# whose slew at each of its loads stays within CTS_SLEW_GOAL at the slow corner. The
# buffers above them keep the tree builder's size, since the tree is four to six levels
# deep below each tap and gate: sized to their loads as well, they put the registers
# 4.8 ns after the pad (doc/physical.rst). Buffers go from the leaves up, so that each
# one sees the input pins of its loads at their final size. A second pass raises the
# drivers whose loads went over the goal once their own inputs slowed down.
estimate_parasitics -placement
set sizes [lmap name $::env(CTS_BUF_LIST) {[ord::get_db] findMaster $name}]
set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" \
      && [[$output getNet] getSigType] eq "CLOCK"} {
    dict set tree_buffers [$inst getName] $inst
  }
}

proc buffer_height {name} {
  if {[dict exists $::heights $name]} {
    return [dict get $::heights $name]
  }
  set height 0
  foreach iterm [[[[dict get $::tree_buffers $name] findITerm X] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $::tree_buffers $load]} {
      set height [expr {max($height, [buffer_height $load] + 1)}]
    }
  }
  dict set ::heights $name $height
  return $height
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  return [expr {$worst * 1e-9}]
}

proc drives_leaves {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::tree_buffers [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set ::tree_buffers $tree_buffers
set ::heights {}
set order [lsort -integer -index 1 [lmap name [dict keys $tree_buffers] {list $name [buffer_height $name]}]]
set before [dict create]
dict for {name inst} $tree_buffers {
  dict incr before [[$inst getMaster] getName]
}
set ::slew_goal [expr {$::env(CTS_SLEW_GOAL) * 1e-9}]
set leaf_order {}
foreach entry $order {
  if {[drives_leaves [dict get $tree_buffers [lindex $entry 0]]]} {
    lappend leaf_order $entry
  }
}
set order $leaf_order
foreach entry $order {
  set inst [dict get $tree_buffers [lindex $entry 0]]
  foreach master $sizes {
    $inst swapMaster $master
    if {[load_slew $inst] <= $::slew_goal} {
      break
    }
  }
}
proc raise_sizes {order sizes} {
  set raised 0
  foreach pass {1 2 3} {
    set over 0
    foreach entry $order {
      set inst [dict get $::tree_buffers [lindex $entry 0]]
      set index [lsearch -exact $sizes [$inst getMaster]]
      if {[load_slew $inst] > $::slew_goal && $index < [llength $sizes] - 1} {
        $inst swapMaster [lindex $sizes [expr {$index + 1}]]
        incr over
      }
    }
    incr raised $over
    if {$over == 0} {
      break
    }
  }
  return $raised
}
set raised [raise_sizes $order $sizes]
set after [dict create]
dict for {name inst} $tree_buffers {
  dict incr after [[$inst getMaster] getName]
}
puts "post_cts: [llength $order] of [dict size $tree_buffers] clock buffers drive registers or gates and were sized, $raised raised again; before: $before; after: $after"

update
set mean [clock_mean clk]
puts [format "post_cts: clk registers at %.3f ns after the tree builder" [expr {$mean * 1e9}]]

# BRANCHES
# The trees below the taps differ a little in size and wire, so every tap whose
# registers are early gets delay buffers ahead of it, up to the latest tap. Only the
# ungated registers count here, since the gated branches are balanced next.
proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp "^clk_branch_(\[01\]{$::env(CTS_BRANCH_LEVELS)})_1\$" [$inst getName] -> tap]} {
      return $tap
    }
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set time [clock_arrival $iterm]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc tap_spread {taps} {
  set means [lmap {tap iterms} $taps {mean_arrival $iterms}]
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

set taps {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set tap [tap_of $iterm]
  if {$tap ne ""} {
    dict lappend taps $tap $iterm
  }
}
set means [dict map {tap iterms} $taps {mean_arrival $iterms}]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set added 0
dict for {tap time} $means {
  set count [expr {round(($latest - $time) / $step)}]
  if {$count > 0} {
    delay_pin [[$block findInst clk_branch_${tap}_1] findITerm A] $count
    incr added $count
  }
}
update
puts [format "post_cts: %d taps from %.3f to %.3f ns, %d delay buffers ahead of the early ones" \
  [dict size $taps] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] $added]
puts [format "post_cts: taps now from %.3f to %.3f ns" {*}[lmap time [tap_spread $taps] {expr {$time * 1e9}}]]
set mean [clock_mean clk]

# GATED BRANCHES
# The tree builder balances gated branches against the free ones only coarsely. A gate
# whose registers are early gets delay buffers ahead of its clock pin, and one whose
# registers are late moves up the tree, to a net at or before the arrival it needs,
# so that the next pass trims it with delay buffers. The last pass only adds them.
set groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend groups [[$driver getInst] getName] $iterm
  }
}
# Every gate first moves from the tree builder's nets to the branch net whose arrival
# lies closest to its own.
dict for {name registers} $groups {
  set clock_pin [[$block findInst $name] findITerm CLK]
  hang $clock_pin [driver_arrival [$clock_pin getNet]] $::env(CTS_HANG_REACH)
}
update
foreach pass {1 2 3 4 5 6} {
  set mean [clock_mean clk]
  set moves {}
  dict for {name registers} $groups {
    set total 0.0
    foreach iterm $registers {
      set total [expr {$total + [clock_arrival $iterm]}]
    }
    set error [expr {$total / [llength $registers] - $mean}]
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {abs($error) > $tolerance} {
      lappend moves $name $clock_pin $error [driver_arrival [$clock_pin getNet]]
    }
  }
  foreach {name clock_pin error arrival} $moves {
    if {$error < 0} {
      set count [expr {max(1, round(-$error / $step))}]
      delay_pin $clock_pin $count
      puts [format "post_cts: pass %d %s early by %.3f ns, %d delay buffers" $pass $name [expr {-$error * 1e9}] $count]
    } elseif {$pass < 6} {
      hang $clock_pin [expr {$arrival - $error}] $::env(CTS_HANG_REACH) 1
      puts [format "post_cts: pass %d %s late by %.3f ns, moved to %s" $pass $name [expr {$error * 1e9}] \
        [[$clock_pin getNet] getName]]
    }
  }
  update
}

# TAPS TO THE MEAN
# Most registers now sit behind gates, whose branches are deeper than a tap's, so the
# mean of the clk registers lies after the taps. Each tap whose registers are early on
# that mean gets delay buffers ahead of the tree builder's buffers below it, which
# leaves the gates hung on the tap net where they are.
set mean [clock_mean clk]
set added 0
dict for {tap iterms} $taps {
  set count [expr {round(($mean - [mean_arrival $iterms]) / $step)}]
  if {$count <= 0} {
    continue
  }
  foreach iterm [[[[$block findInst clk_branch_${tap}_1] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      delay_pin $iterm $count
      incr added $count
    }
  }
}
update
puts [format "post_cts: taps brought to the clk mean of %.3f ns with %d delay buffers, now from %.3f to %.3f ns" \
  [expr {$mean * 1e9}] $added {*}[lmap time [tap_spread $taps] {expr {$time * 1e9}}]]

# DIVIDERS
# Each divider has its own branch from the root, which brings the divided clock's
# registers to or before the mean of the clk registers. Delay buffers ahead of the
# divider take up an early divided clock, so that crossings see no offset. They come
# after the gated branches, which move the mean.
set mean [clock_mean clk]
foreach {name divider} $divided {
  set error [expr {[clock_mean $name] - $mean}]
  if {$error < -$tolerance} {
    delay_pin [$divider findITerm CLK] [expr {round(-$error / $step)}]
    update
  }
  puts [format "post_cts: %s registers at %.3f ns, %.3f ns before delay buffers" $name \
    [expr {[clock_mean $name] * 1e9}] [expr {($mean + $error) * 1e9}]]
}

# TEST CLOCK INPUTS
# In test mode every clock mux passes clk from its second input, and the registers
# behind it must then come out at the mean of the clk registers too, or the scan
# chain steps between them miss hold. Each mux is switched to that input for the
# measurement. An early one gets delay buffers ahead of the input, and a late one has
# the input moved up the tree, at or before the arrival it needs. Only the test path
# changes. The divided clocks are taken out for the measurement, since a clock
# defined at a mux output stops clk there, and the SDC read below defines them again.
set generated {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend generated $clock
  }
}
delete_generated_clock $generated
set muxes {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_mux2_2"} {
    dict lappend muxes [[$driver getInst] getName] $iterm
  }
}
set mean [clock_mean clk]
dict for {name registers} $muxes {
  set mux [$block findInst $name]
  set select [sta::find_pin [[$mux findITerm S] getName]]
  set_case_analysis 1 $select
  set total 0.0
  set count 0
  foreach iterm $registers {
    set edge [active_edge $iterm]
    set time [expr {$edge eq "" ? "" : [clock_arrival $iterm clk $edge]}]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "post_cts: no register behind $name sees clk in test mode"
  }
  set error [expr {$total / $count - $mean}]
  set buffers 0
  set test_input [$mux findITerm A1]
  if {$error < -$tolerance} {
    set buffers [expr {round(-$error / $step)}]
    delay_pin $test_input $buffers
    update
  } elseif {$error > $tolerance} {
    hang $test_input [expr {[driver_arrival [$test_input getNet]] - $error}] $::env(CTS_HANG_REACH) 1
    update
  }
  set_case_analysis 0 $select
  puts [format "post_cts: %s in test mode %.3f ns from the clk mean, %d delay buffers, test input on %s" $name \
    [expr {$error * 1e9}] $buffers [[$test_input getNet] getName]]
}

# SRAM CLOCKS
# Each SRAM clock gate goes on the register tree where the SRAM clock pin comes out
# early by the stated offset. A first placement measures the gate's delay to the SRAM
# pin. The gate then moves to a net at or before the target less that delay and less
# an allowance for the wire to the gate, and delay buffers make up what is left.
set mean [clock_mean clk]
set target [expr {$mean - $sram_offset}]
set srams {}
foreach name $::sram_gates {
  set gate [$block findInst $name]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      dict set srams $name [list [$gate findITerm CLK] $iterm]
    }
  }
}

# The gate drives the SRAM's clock pins on its own, and placed by its enable logic it
# stood up to 480 um away (0.71 ns of slew at look1 against 0.6). It goes 8 um in
# front of the A_CLK pin instead.
dict for {name pins} $srams {
  set sram_pin [lindex $pins 1]
  set pin [$sram_pin getBBox]
  set macro [[$sram_pin getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round(8.0 * $dbu)}]
  set sides [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
                  [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
  switch [lindex [lsort -stride 2 -integer -index 0 $sides] 1] {
    west { set x [expr {[$macro xMin] - $gap}] }
    east { set x [expr {[$macro xMax] + $gap}] }
    south { set y [expr {[$macro yMin] - $gap}] }
    north { set y [expr {[$macro yMax] + $gap}] }
  }
  set gate [$block findInst $name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
update
dict for {name pins} $srams {
  hang [lindex $pins 0] $target $::env(CTS_SRAM_REACH)
}
update
set moves {}
dict for {name pins} $srams {
  lassign $pins clock_pin sram_pin
  lappend moves $clock_pin [expr {[clock_arrival $sram_pin] - [clock_arrival $clock_pin]}]
}
set allowance [expr {$step / 2}]
foreach {clock_pin delay} $moves {
  hang $clock_pin [expr {$target - $delay - $allowance}] $::env(CTS_SRAM_REACH) 1
}

# LAST SIZES
# The gates and SRAM gates hung on the tree add loads to its nets, so drivers over the
# slew goal are raised once more, ahead of the delay buffers that set the SRAM offsets.
estimate_parasitics -placement
puts "post_cts: [raise_sizes $order $sizes] clock buffers raised after the balancing"
update
set moves {}
dict for {name pins} $srams {
  lassign $pins clock_pin sram_pin
  set count [expr {round(($target - [clock_arrival $sram_pin]) / $step)}]
  if {$count > 0} {
    lappend moves $clock_pin $count
  }
}
foreach {clock_pin count} $moves {
  delay_pin $clock_pin $count
}
update
dict for {name pins} $srams {
  lassign $pins clock_pin sram_pin
  puts [format "post_cts: %s on %s, SRAM clock at %.3f ns, offset %.3f ns" $name [[$clock_pin getNet] getName] \
    [expr {[clock_arrival $sram_pin] * 1e9}] [expr {($mean - [clock_arrival $sram_pin]) * 1e9}]]
}

# UNLOADED CLOCK BUFFERS
# The gates and SRAM gates that moved up the tree leave some buffers with no load.
puts "post_cts: [remove_unloaded] clock buffers without a load removed after the balancing"
update

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the built tree's mean arrival, so the SDC is read again now.
# The flow's SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# INPUT PADS
# Hold repair adds no delay on a net that an input pad drives, so the scan inputs,
# which reach the chain heads directly, kept their hold misses. Each data input pad
# without a buffer gets one beside it, and repair works on the net behind that.
set ::pad_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  set pad_pin [$inst findITerm p2c]
  set net [$pad_pin getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $pad_pin && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $::delay_master padbuf_[incr ::pad_buffers]]
  lassign [$pad_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block padbuf_${::pad_buffers}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}
puts "post_cts: $::pad_buffers input pads buffered"

# TEST INPUT DELAYS
# In shift mode the tester drives rst_n, scan_en and spi_mosi from the clk pin edge
# with no hold margin, and the registers see clk up to 2.7 ns later. The flow times
# these inputs only in functional mode, so each gets a fixed chain of delay cells right
# behind its pad, sized from the routed shift-mode hold misses (runs/signoff_pass1.rst).
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach {port count} {rst_n 5 scan_en 3 spi_mosi 4} {
  set pad_pin [[$block findInst pad_$port] findITerm p2c]
  set net [$pad_pin getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $pad_pin]
  lassign [$pad_pin getAvgXY] found x y
  for {set index 1} {$index <= $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell testdly_${port}_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block testdly_${port}_${index}_net]
    [$cell findITerm X] connect $net
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  # Supply pins first, since a dont-touch cell takes no new connection.
  global_connect
  for {set index 1} {$index <= $count} {incr index} {
    [$block findInst testdly_${port}_$index] setDoNotTouch 1
  }
  puts "post_cts: $port delayed by $count cells"
}

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
