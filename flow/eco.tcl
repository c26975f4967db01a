source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_SDC)
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# PARASITICS
# One corner a session, since with both loaded a divided clock takes the slow latency
# up to its divider at the fast corner too. Capacitance is scaled by 1.12 at the slow
# corner and 0.88 at the fast one, as sign-off extracts it. Extraction runs in a session
# of its own, because it drops the router's patches from the database it works on.
proc extract {odb corner rules} {
  set spef $::env(RESULTS_DIR)/[file rootname [file tail $odb]]_$corner.spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SCALE) [dict get {slow 1.12 fast 0.88} $corner]
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads $::env(NUM_CORES) [file join [file dirname $::env(RUN_SCRIPT)] eco_extract.tcl] \
    > $spef.log 2>@1
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [split [string trim [sta::redirect_string_end]] \n]
  set counts [lsearch -all -inline -regexp $report {^Found \d+}]
  if {[llength $counts] == 0} {
    error "eco: no annotation count from report_parasitic_annotation"
  }
  puts "eco: parasitics of [file tail $odb] from [file tail $spef]: [join $counts {, }]"
  foreach line [lrange [lsearch -all -inline -not -regexp $report {^Found \d+}] 0 19] {
    puts "eco:   unannotated $line"
  }
}

proc summary {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# IR DERATE
# Sign-off's own report sta_ir times the chip with each late cell derate of the SDC
# raised by the delay factor of the power-virus IR drop. A session given ECO_IR_FACTOR
# repairs to that condition, so that its margin is left for what routing moves. The
# SDC's late derates are applied again in their order, the cell part scaled.
set ir_factor [expr {[info exists ::env(ECO_IR_FACTOR)] ? $::env(ECO_IR_FACTOR) : 1.0}]
if {![string is double -strict $ir_factor] || $ir_factor < 1.0} {
  error "eco: ECO_IR_FACTOR '$ir_factor' is not a factor of 1 or more"
}
if {$ir_factor > 1.0} {
  set sdc_file [open $::env(RESULTS_DIR)/$::env(ECO_SDC) r]
  set derated 0
  foreach line [split [read $sdc_file] \n] {
    set call [string trim $line]
    if {![regexp {^set_timing_derate\s} $call] || ![regexp -- {\s-late(\s|$)} $call]
        || [regexp -- {\s-net_delay(\s|$)} $call]} {
      continue
    }
    if {![regexp {^(.*\s-late\s+)([0-9]+(\.[0-9]+)?)((\s.*)?)$} $call -> head value -> tail]} {
      error "eco: cannot read the factor of '$call'"
    }
    if {![regexp -- {\s-cell_delay(\s|$)} $call]} {
      set head "$head-cell_delay "
    }
    set scaled "$head[format %.4f [expr {$value * $ir_factor}]]$tail"
    eval $scaled
    puts "eco: IR derate: $scaled"
    incr derated
  }
  close $sdc_file
  if {$derated == 0} {
    error "eco: $::env(ECO_SDC) sets no late cell derate for ECO_IR_FACTOR"
  }
}

extract $::env(RESULTS_DIR)/$::env(ECO_IN).odb $corner $rules
summary "before, $corner corner, $::env(ECO_SDC), late cell derates x$ir_factor"

# SNAPSHOT
# A net is routed again when a pin of it was added, removed or moved.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]

# REPAIR
# Hold repair may add delay behind the test input chains, but never on a net that an
# input pad drives, where buffer insertion fails.
set pad_nets {}
foreach inst [$block getInsts] {
  if {[string match testdly_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
    set net [[$inst findITerm p2c] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 1
      lappend pad_nets $net
    }
  }
}
remove_fillers
global_route -start_incremental
foreach step $::env(ECO_STEPS) {
  switch $step {
    design {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    }
    setup {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }
    hold {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }
    long {
      source [file join [file dirname $::env(RUN_SCRIPT)] eco_long.tcl]
      buffer_long_nets $::env(ECO_SETUP_MARGIN) $::env(ECO_LONG_NET) $::env(ECO_LONG_BUFFER)
    }
    diodes {
      source [file join [file dirname $::env(RUN_SCRIPT)] macro_diodes.tcl]
      macro_diodes "eco: diodes" {input load pad_load} PLACED
    }
    default {
      error "eco: unknown step $step"
    }
  }
}
detailed_placement
check_placement -verbose
if {[lsearch $::env(ECO_STEPS) diodes] >= 0} {
  set far [macro_diodes_missing "eco: diodes after placement"]
  foreach name [lrange $far 0 9] {
    puts "eco:   no diode within reach of $name"
  }
}
global_connect
foreach net $pad_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match testdly_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# ROUTING
# Nothing is routed again when the repair changed nothing. Incremental global routing
# gave some nets whose wires were taken off no new guide, and detailed routing then
# left them open, so each such net is connected again within a second incremental
# round, which makes it dirty, and routed. The bond-pad nets have no wire by design.
proc open_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set bond 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
        set bond 1
      }
    }
    if {!$bond} {
      lappend found $net
    }
  }
  return $found
}

proc route_changed {block} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt \
    -droute_end_iter 64 -or_seed $::env(OR_SEED) -verbose 1
  for {set round 1} {$round <= 3 && [llength [open_nets $block]] > 0} {incr round} {
    set open [open_nets $block]
    puts "eco: [llength $open] nets without wires after routing, round $round: [lmap net [lrange $open 0 9] {$net getName}]"
    global_route -start_incremental
    foreach net $open {
      set iterm [lindex [$net getITerms] end]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt \
      -droute_end_iter 64 -or_seed $::env(OR_SEED) -verbose 1
  }
}

proc diodes {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# A diode that repair_antennas inserts takes the wires off its net, and check_antennas
# then finds nothing on that net, since it has no wire. The release 1.2 run's last
# session so left one net open into sign-off (one diode, check_antennas clean, no route
# after it). Routing follows every inserted diode, and any net still without wires
# stops the stage.
# The route after the diodes can make a new violation on another net (release 1.3's run
# left a clock net at ratio 204.7 against 200), so repair and route repeat until the
# check after a route is clean, and the stage stops otherwise.
if {$rerouted > 0} {
  route_changed $block
  for {set round 1} {$round <= 3} {incr round} {
    set before_diodes [diodes $block]
    repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    set inserted [expr {[diodes $block] - $before_diodes}]
    set violations [check_antennas]
    puts "eco: round $round, $inserted diodes inserted, $violations antenna violations, [llength [open_nets $block]] nets without wires"
    if {$inserted == 0 && $violations == 0 && [llength [open_nets $block]] == 0} {
      break
    }
    route_changed $block
    if {[check_antennas] == 0} {
      break
    }
  }
  if {[check_antennas] > 0} {
    error "eco: antenna violations left after routing"
  }
}
set open [open_nets $block]
if {[llength $open] > 0} {
  error "eco: [llength $open] nets left without wires: [lmap net [lrange $open 0 9] {$net getName}]"
}
puts "eco: 0 nets without wires"
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log

# RESULT
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
extract $::env(RESULTS_DIR)/$::env(ECO_OUT).odb $corner $rules
summary "after, $corner corner, $::env(ECO_SDC), late cell derates x$ir_factor"
