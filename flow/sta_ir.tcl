proc fail {message} {
  puts "sta_ir: FAIL $message"
  exit 2
}

foreach name {ODB_FILE SPEF_FILE IR_CORNER IR_MODE IR_DERATE IR_REPORT_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ODB_FILE SPEF_FILE IR_DERATE} {
  if {![file exists $::env($name)]} { fail "$::env($name) is missing" }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(IR_CORNER)
set mode $::env(IR_MODE)
set sdc $project/constraints/$mode.sdc
if {![file exists $sdc]} { fail "$sdc is missing" }

# CORNER
# Setup is judged at the slow corner and hold at the fast one. The kit's SRAMs have
# no -40 C fast view, so the fast corner takes the -55 C one, as in the flow.
switch $corner {
  slow {
    set check max
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set srams slow_1p08V_125C
  }
  fast {
    set check min
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set srams fast_1p32V_m55C
  }
  default { fail "IR_CORNER is $corner, not slow or fast" }
}
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

# The factor on late cell delays comes from flow/ir_derate.py.
source $::env(IR_DERATE)
if {![info exists ir_late_factor($corner)]} { fail "$::env(IR_DERATE) gives no factor for $corner" }
set factor $ir_late_factor($corner)
if {![string is double -strict $factor] || $factor < 1.0} { fail "late factor '$factor' for $corner" }

# VIEWS
# The standard cells take the flow platform's Liberty, the one that the flow and
# sign-off read.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_liberty $project/views/dre_afe_$cells.lib
read_db $::env(ODB_FILE)

# NAMES
# The clock tree builder escapes the slashes of names under a kept module, and the
# sign-off extraction writes them plain, so they are made plain here as well.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# CONSTRAINTS
# Every set_timing_derate of the mode SDC is kept, so that the IR factor can be put on
# top of each late cell derate afterwards, the instance and cell ones included.
set ::sdc_derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  uplevel 1 [list sdc_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
cd $project
source $sdc
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# Read after the SDC, since its port loads must reach the reduced nets.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
read_spef $::env(SPEF_FILE)
sta::set_path_divider /
# Every routed net must be annotated. Pad pins, ports and dummy clock loads have no
# routed net, so the annotation report lists them whatever the SPEF holds.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { fail "cannot read the parasitic annotation report" }
set bare {}
foreach line [split $annotation \n] { dict set bare [string map {\\ {}} [string trim $line]] 1 }
set routed 0
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  incr routed
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      incr missing
      break
    }
  }
}
if {$routed == 0} { fail "no routed net in $::env(ODB_FILE)" }
if {$missing > 0} { fail "$missing of $routed routed nets have no parasitics in $::env(SPEF_FILE)" }

proc slacks {} {
  global check
  set worst [sta::worst_slack_cmd $check]
  set total [sta::total_negative_slack_cmd $check]
  # The path ends die with the next search, so only names and slacks are kept.
  set failing {}
  foreach path [sta::find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [list [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
  }
  list [format %.3f [expr {$worst * 1e9}]] [format %.3f [expr {$total * 1e9}]] $failing
}

# REFERENCE
# The mode SDC as written, which is what sign-off times.
lassign [slacks] reference_worst reference_total reference_failing

# IR DERATE
if {[llength $::sdc_derates] == 0} { fail "$sdc sets no timing derate" }
set derated 0
foreach call $::sdc_derates {
  if {"-late" ni $call || "-cell_delay" ni $call} continue
  set at [lsearch -regexp $call {^[0-9.]+$}]
  if {$at < 0} { fail "cannot read the factor of set_timing_derate $call" }
  set_timing_derate {*}[lreplace $call $at $at [expr {[lindex $call $at] * $factor}]]
  incr derated
}
if {$derated == 0} { fail "$sdc sets no late cell derate" }
lassign [slacks] worst total failing

# The corner's other check is reported for reference and not judged.
set other [expr {$check eq "max" ? "min" : "max"}]
puts [format "sta_ir: %s %s %s WNS %.3f ns with late cell derates, not judged" $mode $corner \
  [expr {$other eq "max" ? "setup" : "hold"}] [expr {[sta::worst_slack_cmd $other] * 1e9}]]
puts [format "sta_ir: %s %s %s WNS %s ns TNS %s ns, endpoints failing %d, with late cell derates x%.4f (%d)" \
  $mode $corner $check_name $worst $total [llength $failing] $factor $derated]
puts [format "sta_ir: %s %s %s SDC alone WNS %s ns TNS %s ns, endpoints failing %d" \
  $mode $corner $check_name $reference_worst $reference_total [llength $reference_failing]]
foreach end [lrange $failing 0 9] {
  puts [format "sta_ir: %s %s endpoint %s slack %.3f ns" $mode $corner {*}$end]
}
report_checks -path_delay $check -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 \
  > [file join $::env(IR_REPORT_DIR) ${mode}_${corner}_$check_name.rpt]
if {$worst < 0} {
  puts "sta_ir: FAIL $mode $corner $check_name slack $worst ns"
  exit 1
}
puts "sta_ir: PASS $mode $corner $check_name"
