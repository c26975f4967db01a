set project [file normalize [file join [file dirname [info script]] ..]]
set clock_odb $::env(CLOCK_ODB)
set clock_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$project/constraints/func.sdc"}]
set skew_target [expr {[info exists ::env(CLOCK_SKEW_TARGET)] ? $::env(CLOCK_SKEW_TARGET) : 0.6}]
set latency_target [expr {[info exists ::env(CLOCK_LATENCY_TARGET)] ? $::env(CLOCK_LATENCY_TARGET) : 3.5}]
set sram_offset_max [expr {[info exists ::env(SRAM_OFFSET_MAX)] ? $::env(SRAM_OFFSET_MAX) : 0.5}]

# SLOW CORNER
# The standard cells take the flow platform's Liberty, the one that the flow and
# sign-off read. The kit's own copy is a later revision and about 3% slower.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $clock_odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $project/views/dre_afe_slow_1p08V_125C.lib

# PARASITICS
# A routed database takes the SPEF that the flow wrote beside it, or is extracted
# here, and a placed one is estimated. The SDC is read after, since its port budgets
# follow the clock arrivals.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $clock_odb].spef
if {$routed && [file exists $spef]} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file join [file dirname $clock_odb] report_clocks.spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
set ::clock_tree_built 1
read_sdc $clock_sdc
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Each clock pin gets the late arrival of its active edge less the edge's ideal time,
# which for a divided clock includes its divider and mux.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Dividers are nodes of the divided clocks' trees and no sinks.
set dividers {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$clock is_generated] || [[$iterm getInst] findITerm A0] eq "NULL"} {
      continue
    }
    set divider [[[[[$iterm getInst] findITerm A0] getNet] getFirstOutput] getInst]
    while {[$divider findITerm CLK] eq "NULL"} {
      set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
    }
    lappend dividers [$divider getName]
  }
}

sta::worst_slack_cmd max
set registers {}
set srams {}
foreach pin [sta::all_registers -clock_pins] {
  set instance [$pin instance]
  set cell [[$instance cell] name]
  set name [sta::get_full_name $pin]
  if {[string match RM_IHPSG13_* $cell]} {
    if {[string match */A_CLK $name]} {
      dict set srams $name [arrivals $pin rise]
    }
    continue
  }
  if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $dividers || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set edge [active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  dict for {clock time} [arrivals $pin $edge] {
    dict lappend registers $clock [list $time $name]
  }
}
if {![dict size $registers]} {
  puts "report_clocks: FAIL no register has a propagated clock arrival"
  exit 2
}

# REGISTER SKEW AND INSERTION DELAY
set failed 0
puts [format "report_clocks: %s, slow corner, parasitics %s" [file tail $clock_odb] $parasitics]
puts [format "report_clocks: %-9s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns]
dict for {clock entries} $registers {
  set sorted [lsort -real -index 0 $entries]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $sorted]}]
  set skew [expr {$latest - $earliest}]
  set means($clock) $mean
  puts [format "report_clocks: %-9s %9d %9.3f %9.3f %9.3f %9.3f" $clock [llength $sorted] \
    [expr {$earliest * 1e9}] [expr {$mean * 1e9}] [expr {$latest * 1e9}] [expr {$skew * 1e9}]]
  puts "report_clocks:   earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
  if {$clock eq "spi_sclk"} {
    continue
  }
  if {$skew * 1e9 > $skew_target} {
    puts [format "report_clocks: FAIL %s skew %.3f ns over %.3f ns" $clock [expr {$skew * 1e9}] $skew_target]
    set failed 1
  }
  if {$latest * 1e9 > $latency_target} {
    puts [format "report_clocks: FAIL %s insertion delay %.3f ns over %.3f ns" $clock [expr {$latest * 1e9}] $latency_target]
    set failed 1
  }
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}

# CLOCK LEVELS
# Cells from the clk pad to each clk register, by arm and by branch tap. A tap is the
# last branch buffer of flow/cts.tcl above the register.
proc clock_path {iterm} {
  set levels 0
  set tap ""
  set net [$iterm getNet]
  while {$net ne "NULL" && $levels < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "pad_clk"} {
      return [list $levels $tap]
    }
    incr levels
    if {$tap eq "" && [regexp {^clk_branch_([01]+)_1$} [$inst getName] -> bits]} {
      set tap $bits
    }
    set input ""
    foreach pin {A CLK A1} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list -1 $tap]
}

set arm_levels {}
set tap_entries {}
foreach entry [dict get $registers clk] {
  lassign $entry time name
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  lassign [clock_path $iterm] levels tap
  set box [[$iterm getInst] getBBox]
  set arm [expr {[$box yMin] >= [$keepout yMax] ? "north" : "west"}]
  dict incr arm_levels "$arm $levels"
  dict lappend tap_entries $tap [list $levels $time]
}
puts [format "report_clocks: %-6s %6s %9s" arm levels registers]
foreach key [lsort [dict keys $arm_levels]] {
  puts [format "report_clocks: %-6s %6d %9d" {*}$key [dict get $arm_levels $key]]
  if {[lindex $key 1] < 0} {
    puts "report_clocks: FAIL [dict get $arm_levels $key] clk registers not traced to the clk pad"
    set failed 1
  }
}
puts [format "report_clocks: %-10s %9s %10s %10s %9s %9s" tap registers min_levels max_levels mean_ns max_ns]
foreach tap [lsort [dict keys $tap_entries]] {
  set entries [dict get $tap_entries $tap]
  set levels [lmap entry $entries {lindex $entry 0}]
  set times [lmap entry $entries {lindex $entry 1}]
  set label [expr {$tap eq "" ? "none" : "tap_$tap"}]
  puts [format "report_clocks: %-10s %9d %10d %10d %9.3f %9.3f" $label [llength $entries] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}

# SRAM CLOCK OFFSET
# The offset is how much earlier an SRAM clock pin sees clk than the mean of the clk
# registers. It must lie between 0 and the stated maximum.
if {![dict size $srams]} {
  puts "report_clocks: FAIL no SRAM clock pin found"
  exit 2
}
puts [format "report_clocks: %-24s %11s %10s" sram_clock_pin arrival_ns offset_ns]
foreach name [lsort [dict keys $srams]] {
  set arrival [dict get $srams $name]
  if {![dict exists $arrival clk]} {
    puts "report_clocks: FAIL $name has no clk arrival"
    set failed 1
    continue
  }
  set time [dict get $arrival clk]
  set offset [expr {($means(clk) - $time) * 1e9}]
  puts [format "report_clocks: %-24s %11.3f %10.3f" $name [expr {$time * 1e9}] $offset]
  if {$offset < 0.0 || $offset > $sram_offset_max} {
    puts [format "report_clocks: FAIL %s offset %.3f ns outside 0 to %.3f ns" $name $offset $sram_offset_max]
    set failed 1
  }
}

# CLOCK BUFFER SPREAD
# No clock buffer may sit on dre_afe or its strips, and the band beside them should
# hold no more buffers for its area than the L as a whole.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(100.0 * $dbu)}]
set core [$block getCoreArea]
set inside 0
set near 0
set total 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr total
  if {$x > [$keepout xMin] && $y < [$keepout yMax]} {
    incr inside
  } elseif {$x > [$keepout xMin] - $band && $y < [$keepout yMax] + $band} {
    incr near
  }
}
set l_area [expr {(double([$core dx]) * [$core dy] - double([$core xMax] - [$keepout xMin]) * ([$keepout yMax] - [$core yMin])) / ($dbu * $dbu) / 1e6}]
set band_area [expr {(double([$core xMax] - [$keepout xMin] + $band) * ([$keepout yMax] - [$core yMin] + $band) \
  - double([$core xMax] - [$keepout xMin]) * ([$keepout yMax] - [$core yMin])) / ($dbu * $dbu) / 1e6}]
set near_density [expr {$near / $band_area}]
set average_density [expr {$total / $l_area}]
puts [format "report_clocks: %d clock buffers, %.0f per mm2 over the L, %.0f per mm2 within 100 um of the keep-out, %d on it" \
  $total $average_density $near_density $inside]
if {$inside > 0} {
  puts "report_clocks: FAIL $inside clock buffers on dre_afe or its strips"
  set failed 1
}
if {$near_density > 2.0 * $average_density} {
  puts "report_clocks: FAIL clock buffers bunched beside the keep-out"
  set failed 1
}

if {$failed} {
  puts "report_clocks: FAIL"
  exit 1
}
puts "report_clocks: PASS"
