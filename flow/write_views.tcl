set project [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set design dre_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "write_views: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set for the $::view view"
  }
  return $::env($name)
}

# Each file is written under a temporary name and renamed once it has been checked, so
# that a failed session never leaves a view that make takes for current.
proc finish {path pattern least} {
  set text [read [set channel [open $path.part]]]
  close $channel
  set count [regexp -all -line -- $pattern $text]
  if {$count < $least} {
    fail "[file tail $path] has $count lines matching '$pattern', expected at least $least"
  }
  file rename -force $path.part $path
  puts [format "write_views: %s, %.1f MB, %d x '%s'" [file tail $path] [expr {[file size $path] / 1e6}] $count $pattern]
}

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# CORNERS
# Each corner lists the Liberty of the standard cells, pads, SRAMs and AFE, and the
# capacitance scale of its parasitics. The standard cells take the flow platform's
# Liberty, which the flow and sign-off read. The kit has no SRAM view at -40 C, so the
# fast corner takes the -55 C one.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C   typ_1p20V_25C   1.00}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C 0.88}
}
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

proc corner_libs {corner} {
  if {![dict exists $::corners $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $::corners]"
  }
  lassign [dict get $::corners $corner] cells pads memories afe
  set libs [list $::platform/lib/sg13g2_stdcell_$cells.lib $::kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro $::srams {
    lappend libs $::kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  lappend libs $::project/views/dre_afe_$afe.lib
  return $libs
}

# TIMING SESSION
# One corner and one mode a session, as sign-off times them. With several corners
# loaded, a generated clock's latency and the fast model's clock-to-output take the
# slow corner's delays. The SPEF is read again after the SDC. Once an SDC has asked
# for clock arrivals, the timer keeps each net's reduced model, which a later set_load
# does not reach.
proc load_timing {corner mode spef {drive 1}} {
  foreach lib [corner_libs $corner] {
    if {![file exists $lib]} {
      fail "missing Liberty $lib"
    }
    read_liberty $lib
  }
  read_db $::odb
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
  }

  set sdc $::project/constraints/$mode.sdc
  if {![file exists $sdc]} {
    fail "missing constraints $sdc"
  }
  if {!$drive} {
    rename ::sta::set_drive_cell_cmd ::sta::board_drive_cell_cmd
    proc ::sta::set_drive_cell_cmd {args} {}
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::project
  uplevel #0 [list source $sdc]
  cd $here
  if {!$drive} {
    rename ::sta::set_drive_cell_cmd {}
    rename ::sta::board_drive_cell_cmd ::sta::set_drive_cell_cmd
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  if {$spef ne ""} {
    read_spef $spef
  }
}

if {![file exists $odb]} {
  fail "missing database $odb"
}
file mkdir $out

switch $view {
  lef {
    read_db $odb
    set path $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $path.part
    finish $path {^\s*PIN } [llength [[ord::get_db_block] getBTerms]]
  }

  netlist {
    # The plain netlist leaves out fillers, taps and cells with neither a signal pin nor
    # a Liberty cell. Antenna diodes stay, since the SPEF names their pins. The one with
    # supplies keeps every cell for LVS.
    foreach lib [corner_libs typ] {
      read_liberty $lib
    }
    read_db $odb
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        set type [$master getType]
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
          }
        }
        if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_WELLTAP|ENDCAP)} $type]
            || (!$signal && [get_lib_cells -quiet */$name] eq "")} {
          lappend physical $name
        }
      }
    }
    set path $out/$design.v
    write_verilog -remove_cells $physical $path.part
    finish $path "^module $design\\M" 1
    set path $out/${design}_pg.v
    write_verilog -include_pwr_gnd $path.part
    finish $path {^\s*\.VDD\(} 1
  }

  spef {
    set corner [setting HANDOFF_CORNER]
    if {![dict exists $corners $corner]} {
      fail "unknown corner $corner, expected one of [dict keys $corners]"
    }
    set scale [lindex [dict get $corners $corner] end]
    read_db $odb
    set block [ord::get_db_block]
    set wired [wired_nets $block]
    if {!$wired} {
      fail "[file tail $odb] has no routed signal net to extract"
    }

    # EXTRACTION
    # The kit's rules are nominal only. Slow takes 12% more capacitance and fast 12%
    # less, the spread of the kit's other rule sets and what sign-off applies.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    if {$scale != 1.0} {
      adjust_rc -cc_factor $scale -gndc_factor $scale
    }
    set path $out/${design}_$corner.spef
    write_spef $path.part
    finish $path {^\*D_NET } $wired
  }

  model {
    set corner [setting HANDOFF_CORNER]
    set mode [setting HANDOFF_MODE]
    set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
    if {$spef ne "" && ![file exists $spef]} {
      fail "missing parasitics $spef"
    }

    # The board's driving cells stay out of the model. write_timing_model counts the
    # clock port's driver into every arc, and the board adds its own.
    load_timing $corner $mode $spef 0
    set name ${design}_${corner}_$mode
    set path $out/$name.lib
    write_timing_model -library_name $name -cell_name $design $path.part
    finish $path {^\s*timing\s*\(\)} 1
  }

  sdc {
    set mode [setting HANDOFF_MODE]
    set corner [setting HANDOFF_CORNER]
    set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
    if {$spef ne "" && ![file exists $spef]} {
      fail "missing parasitics $spef"
    }
    load_timing $corner $mode $spef
    set path $out/${design}_$mode.sdc
    write_sdc -no_timestamp $path.written
    # write_sdc names a library cell by the corner's library, which no other corner
    # has, so the derates on the analog pad take a wildcard library.
    set channel [open $path.written]
    set text [regsub -all {get_lib_cells \{[^/\}]+/} [read $channel] "get_lib_cells \{*/"]
    close $channel
    file delete $path.written
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    puts "write_views: [file tail $path] written, to be read back"
  }

  sdc_check {
    # The written SDC must read back into a session of its own and write out the same
    # again. An object that it names and the netlist lacks is dropped on reading, so
    # the two then differ.
    set mode [setting HANDOFF_MODE]
    set corner [setting HANDOFF_CORNER]
    set path $out/${design}_$mode.sdc
    if {![file exists $path.part]} {
      fail "missing [file tail $path].part to read back"
    }
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_db $odb
    read_sdc $path.part
    write_sdc -no_timestamp $path.again
    set channel [open $path.again]
    set again [regsub -all {get_lib_cells \{[^/\}]+/} [read $channel] "get_lib_cells \{*/"]
    close $channel
    file delete $path.again
    set channel [open $path.part]
    set first [read $channel]
    close $channel
    if {$again ne $first} {
      set first_lines [split $first \n]
      set again_lines [split $again \n]
      for {set line 0} {$line < [llength $first_lines]} {incr line} {
        if {[lindex $first_lines $line] ne [lindex $again_lines $line]} {
          break
        }
      }
      fail "[file tail $path] reads back differently from line [expr {$line + 1}]: [lindex $first_lines $line]"
    }
    finish $path {^create_clock } 1
  }

  default {
    fail "unknown view $view, expected lef, netlist, spef, model, sdc or sdc_check"
  }
}
