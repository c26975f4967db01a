proc fail {message} {
  puts "clock_power: FAIL $message"
  exit 1
}

foreach name {ODB_FILE SDC_FILE GATE_RATES OUT_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "$name is not set or missing" }
}

# LIBERTY, TYPICAL CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [file normalize [file join [file dirname [info script]] .. views]]
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
               $views/dre_afe_typ_1p20V_25C.lib] {
  read_liberty $lib
}

# DATABASE AND PARASITICS
# A routed database comes with its SPEF; a placed one gets the flow's estimate.
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF $::env(SPEF_FILE)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
# Data nets are held all but still (a toggle in 10,000 cycles, since the timer gives
# no number for none), so every cell's power is that of its clock pins. Each
# clock gate then scales the power of everything below it by the share of cycles in
# which it is open under the workload.
# The timer gives NaN for every register when the global activity is set before its
# first power query, so one query goes ahead.
sta::instance_power [lindex [get_cells *] 0] [sta::cmd_scene]
set_power_activity -global -activity 0.0001
set rates {}
set stream [open $::env(GATE_RATES)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+([0-9.eE+-]+)$} $line -> gate rate]} {
    dict set rates $gate $rate
  }
}
close $stream

# CLOCK NETWORK
# Breadth first from the clk pad through buffers, inverters, gates and muxes. Every
# cell keeps the gate above it and its stage count from the pad.
set block [ord::get_db_block]
set source [[[$block findInst pad_clk] findITerm p2c] getNet]
set pending [list [list $source "" 0]]
set cells {}
set registers {}
set unknown_gates {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net gate depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $cells $name]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ($master eq "sg13g2_mux2_2" && $pin in {A0 A1})} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      dict set cells $name [list $inst $gate [expr {$depth + 1}]]
      if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $gate [expr {$depth + 1}]] }
    } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      set key [string map {/ .} [regsub {/gate$} [string map {\\ {}} $name] {}]]
      if {![dict exists $rates $key]} { lappend unknown_gates $key }
      dict set cells $name [list $inst $gate [expr {$depth + 1}]]
      lappend pending [list [[$inst findITerm GCLK] getNet] $key [expr {$depth + 1}]]
    } elseif {$pin in {CLK A_CLK}} {
      dict set registers $name [list $inst $gate $depth]
    }
  }
}
if {[llength $unknown_gates]} { fail "no rate for the gates [lrange $unknown_gates 0 9]" }

proc kind {name master loads_registers} {
  switch -glob -- $name {
    clk_trunk* { return trunk }
    clk_branch_* { return branch }
    clk_mod_clk* - clk_bclk* { return "divider branch" }
    clkdelay_* { return balance }
    testdly_* - padbuf_* { return other }
  }
  switch -glob -- $master {
    sg13g2_slgcp_1 { return gate }
    sg13g2_mux2_2 - sg13g2_inv_* { return "mux and inverter" }
  }
  return [expr {$loads_registers ? "leaf" : "tree"}]
}

# POWER
# The timer gives the clock muxes no internal power (NaN) with their select held by case
# analysis; such cells are listed and left out.
set ::left_out {}
set table [open [file join $::env(OUT_DIR) clock_power.tsv] w]
puts $table "instance\tcell\tkind\tgate\tstage\trate\tinternal_w\tswitching_w\tleakage_w"
set scene [sta::cmd_scene]
dict for {name entry} $cells {
  lassign $entry inst gate depth
  set master [[$inst getMaster] getName]
  set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : ([$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK])}]
  set loads_registers 0
  if {[$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]]} { set loads_registers 1 }
    }
  }
  set rate [expr {$gate eq "" ? 1.0 : [dict get $rates $gate]}]
  lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
  if {[regexp -nocase {nan|inf} "$internal $switching"] || ![string is double -strict $internal] || ![string is double -strict $switching]} {
    puts "clock_power: $name has no power from the timer ($internal $switching), left out"
    lappend ::left_out $name
    continue
  }
  puts $table [join [list $name $master [kind $name $master $loads_registers] $gate $depth $rate \
    [expr {$internal * $rate}] [expr {$switching * $rate}] $leakage] \t]
}
dict for {name entry} $registers {
  lassign $entry inst gate depth
  set master [[$inst getMaster] getName]
  set rate [expr {$gate eq "" ? 1.0 : [dict get $rates $gate]}]
  lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
  if {[regexp -nocase {nan|inf} "$internal $switching"] || ![string is double -strict $internal] || ![string is double -strict $switching]} {
    puts "clock_power: $name has no power from the timer ($internal $switching), left out"
    lappend ::left_out $name
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "SRAM clock" : ($gate eq "" ? "register, clk" : "register, gated")}]
  puts $table [join [list $name $master $kind $gate $depth $rate [expr {$internal * $rate}] [expr {$switching * $rate}] $leakage] \t]
}
close $table
puts "clock_power: [dict size $cells] clock cells, [dict size $registers] clocked pins, $parasitics, [llength $::left_out] left out"
puts "clock_power: DONE"
