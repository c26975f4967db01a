proc fail {message} {
  puts "lead_time: FAIL $message"
  exit 2
}

# Any Tcl error ends with 2, since 1 is kept for negative slack.
if {[catch {

  foreach name {FINAL_ODB SIGNOFF_OUT CORNER MODE} {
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

  # RESET PATHS
  # The lead time of an SPI transfer after rst_n rises rests on three paths: rst_n to
  # the SPI slave's reset pins, rst_n to the reset synchronizer, and the synchronizer's
  # output to the request toggles. The timer reports each at the slow corner with
  # propagated clocks.
  proc async_pins {pattern} {
    set pins {}
    foreach inst [get_cells -hierarchical *] {
      set name [get_full_name $inst]
      if {![string match $pattern $name]} continue
      foreach pin [get_pins -of_objects $inst] {
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
    if {$pins eq {}} { fail "no reset pin under $pattern" }
    return $pins
  }
  set spi_pins [async_pins u_core/u_spi/*]
  set sync_pins [async_pins u_core/u_clocks/u_rst_sync/*]
  set toggle_pins [async_pins "u_core/u_spi/*_toggle\$*"]
  set stage2 [get_cells u_core/u_clocks/u_rst_sync/stage2]
  if {[llength $stage2] != 1} { fail "no u_core/u_clocks/u_rst_sync/stage2" }

  puts "lead_time: rst_n to the SPI slave's reset pins"
  report_checks -path_delay max -from [get_ports rst_n] -to $spi_pins -format full_clock_expanded
  puts "lead_time: rst_n to the reset synchronizer"
  report_checks -path_delay max -from [get_ports rst_n] -to $sync_pins -format full_clock_expanded
  puts "lead_time: synchronizer output to the request toggles"
  report_checks -path_delay max -from [get_pins -of_objects $stage2 -filter "direction == output"] \
    -to $toggle_pins -format full_clock_expanded
  puts "lead_time: spi_sclk at the request toggles"
  report_clock_latency -clock spi_sclk
  puts "lead_time: done"
} message]} {
  puts "lead_time: FAIL $message"
  exit 2
}
