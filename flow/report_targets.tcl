proc fail {message} {
  puts "report_targets: FAIL $message"
  exit 2
}

# Any Tcl error ends with 2, since 1 is kept for negative slack.
if {[catch {

  foreach name {FINAL_ODB SIGNOFF_OUT CORNER MODE TARGETS_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  set project [file normalize [file join [file dirname [info script]] ..]]
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set sdc [expr {[info exists ::env(TARGETS_SDC)] ? $::env(TARGETS_SDC) : "$project/constraints/$mode.sdc"}]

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
    default { fail "CORNER is $corner, not slow or fast" }
  }
  set check_name [expr {$check eq "max" ? "setup" : "hold"}]
  set spef $::env(SIGNOFF_OUT)/parasitics/$cells.spef
  foreach file [list $::env(FINAL_ODB) $spef $sdc] {
    if {![file exists $file]} { fail "$file is missing" }
  }

  # VIEWS
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  suppress_message STA 1212
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
  read_liberty $project/views/dre_afe_$cells.lib
  read_db $::env(FINAL_ODB)

  # NAMES
  # The clock tree builder escapes the slashes of names under a kept module, and the
  # sign-off extraction writes them plain, so they are made plain here as well.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  cd $project
  if {[catch { source $sdc } message]} { fail "$sdc: $message" }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # PARASITICS
  # Read after the SDC, since its port loads must reach the reduced nets.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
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
  if {$routed == 0} { fail "no routed net in $::env(FINAL_ODB)" }
  if {$missing > 0} { fail "$missing of $routed routed nets have no parasitics in $spef" }

  # CLASSES
  # The AFE's clock pin is left out of its inputs. Its outputs launch from that clock
  # pin, so their paths are found as the ones through them.
  set afe [get_cells u_afe]
  if {[llength $afe] != 1} { fail "no instance u_afe" }
  set afe_inputs {}
  set afe_outputs {}
  foreach pin [get_pins -of_objects $afe] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![sta::is_clock $pin]} { lappend afe_inputs $pin }
    if {$direction eq "output"} { lappend afe_outputs $pin }
  }
  set classes [list \
    afe_in [list -to $afe_inputs] \
    afe_out [list -through $afe_outputs] \
    spi_in [list -from [get_ports {spi_sclk spi_cs_n spi_mosi}]] \
    spi_out [list -to [get_ports spi_miso]] \
    tdm_out [list -to [get_ports {tdm_data tdm_fsync tdm_ovl[*]}]] \
    all {}]

  proc clock_name {clock} {
    expr {$clock in {NULL {}} ? "none" : [get_full_name $clock]}
  }

  # Every path group is searched, and the worst end of the class is kept.
  proc worst {filter} {
    global check
    set found {}
    set paths [sta::find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack {*}$filter]
    foreach path $paths {
      set slack [expr {[$path slack] * 1e9}]
      if {$found eq "" || $slack < [lindex $found 0]} {
        set launch [clock_name [sta::get_property $path startpoint_clock]]
        set capture [clock_name [$path target_clk]]
        set found [list $slack [get_full_name [$path pin]] [get_full_name [sta::get_property $path startpoint]] \
          $launch $capture]
      }
    }
    return $found
  }

  set report [file join $::env(TARGETS_DIR) ${mode}_${corner}.rpt]
  close [open $report w]
  set judged 0
  set negative 0
  foreach {class filter} $classes {
    set found [worst $filter]
    # The AFE's clock is gated off in test mode, so its pins have no path there.
    if {$found eq "" && [string match afe_* $class]} {
      set held [sta::pin_sim_logic_value [get_pins u_afe/mclk]]
      if {$held in {0 1}} {
        puts "report_targets: $mode $corner $class $check_name none clock u_afe/mclk at constant $held"
        continue
      }
    }
    if {$found eq ""} { fail "$mode $corner $class matches no constrained path" }
    lassign $found slack endpoint startpoint launch capture
    set line [format "report_targets: %s %s %s %s %.3f %s from %s clocks %s %s" \
      $mode $corner $class $check_name $slack $endpoint $startpoint $launch $capture]
    puts [expr {$class eq "all" ? "$line not judged" : $line}]
    if {$class ne "all"} {
      incr judged
      if {$slack < 0} { incr negative }
      report_checks -path_delay $check {*}$filter -group_path_count 1 -format full_clock_expanded -digits 3 \
        >> $report
    }
  }

  # UNCERTAINTY
  # OpenSTA gives no getter for a clock's uncertainty, so it is read back from the
  # constraints it holds.
  set written [file join $::env(TARGETS_DIR) ${mode}_${corner}.sdc]
  write_sdc -no_timestamp -digits 3 $written
  set stream [open $written]
  set uncertain 0
  foreach line [split [read $stream] \n] {
    if {![string match set_clock_uncertainty* $line]} continue
    if {![regexp {^set_clock_uncertainty\s+(-setup|-hold)?\s*([0-9.]+)\s+(.*)$} $line -> side value target]} {
      fail "unparsed line in $written: $line"
    }
    if {$side ne "" && $side ne "-$check_name"} continue
    regsub -all {\[get_clocks \{?([^\]\}]*)\}?\]} $target {\1} target
    puts [format "report_targets: %s %s uncertainty %s %.3f %s" $mode $corner $check_name $value $target]
    incr uncertain
  }
  close $stream
  if {$uncertain == 0} { fail "$sdc sets no $check_name uncertainty" }

  if {$negative > 0} {
    puts "report_targets: FAIL $mode $corner $check_name $negative of $judged classes negative"
    exit 1
  }
  puts "report_targets: PASS $mode $corner $check_name $judged classes"

} message]} { fail "error: $message" }
