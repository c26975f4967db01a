package require csv

set rail_limit_pct 2.0
set clock_limit_pct 1.5
set scale 1.25

proc fail {message} {
  puts "report_ir: FAIL $message"
  exit 1
}

foreach name {ODB_FILE IR_DIR SUPPLY_V} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set supply $::env(SUPPLY_V)

# CLOCK CELLS
# A clock cell drives a net that the clock tree marks as a clock: tree buffers, clock gates,
# muxes and inverters. The clock pads are left out, as their current is. The solve's
# files name instances without the database's escapes (clkbuf_0_u_core/u_crossfade/...
# is clkbuf_0_u_core\/u_crossfade\/... in the database), so both sides drop them; the
# release 1.2 run's fault target found the tree below every clock gate missed before.
read_db $::env(ODB_FILE)
set clock_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isPad]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_cells [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
    }
  }
}
if {[dict size $clock_cells] == 0} { fail "no clock cell found in $::env(ODB_FILE)" }

# RAILS
set failures 0
foreach rail {VDD VSS} {
  set file [file join $::env(IR_DIR) $rail.voltage.csv]
  if {![file exists $file]} { fail "$file is missing" }
  set stream [open $file]
  set header [csv::split [gets $stream]]
  set column_inst [lsearch $header Instance]
  set column_volts [lsearch $header Voltage]
  if {$column_inst < 0 || $column_volts < 0} { fail "$file has no Instance or Voltage column" }
  set nominal [expr {$rail eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set worst_inst ""
  set worst_clock 0.0
  set worst_clock_inst ""
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [csv::split $line]
    set inst [string map {\\ ""} [lindex $fields $column_inst]]
    set volts [lindex $fields $column_volts]
    if {![string is double -strict $volts]} { fail "$file: unreadable voltage '$volts' for $inst" }
    incr rows
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_inst $inst
    }
    if {[dict exists $clock_cells $inst] && $drop > $worst_clock} {
      set worst_clock $drop
      set worst_clock_inst $inst
    }
  }
  close $stream
  if {$rows == 0} { fail "$file has no rows" }

  set pct [expr {100.0 * $worst / $supply}]
  set pct_scaled [expr {$scale * $pct}]
  set clock_pct_scaled [expr {$scale * 100.0 * $worst_clock / $supply}]
  puts [format "report_ir: %s worst %.2f mV (%.3f%%) at 1x, %.3f%% at %.2fx, at %s" \
    $rail [expr {1e3 * $worst}] $pct $pct_scaled $scale $worst_inst]
  puts [format "report_ir: %s clock cells worst %.3f%% at %.2fx, at %s" \
    $rail $clock_pct_scaled $scale $worst_clock_inst]
  if {$pct_scaled > $rail_limit_pct} {
    puts [format "report_ir: FAIL %s drop %.3f%% over %.1f%%" $rail $pct_scaled $rail_limit_pct]
    incr failures
  }
  if {$clock_pct_scaled > $clock_limit_pct} {
    puts [format "report_ir: FAIL %s clock-cell drop %.3f%% over %.1f%%" $rail $clock_pct_scaled $clock_limit_pct]
    incr failures
  }
}
puts "report_ir: [dict size $clock_cells] clock cells"
if {$failures > 0} { exit 1 }
puts "report_ir: PASS"
