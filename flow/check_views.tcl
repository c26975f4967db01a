set project [file normalize [file join [file dirname [info script]] ..]]
set views $::env(CHECK_VIEWS_DIR)
set view $::env(CHECK_VIEW)
set design dre_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "check_views: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing [file tail $path]"
  }
  return $path
}

# CORNERS
# The same libraries as the views were written with. The kit has no SRAM view at
# -40 C, so the fast corner takes the -55 C one.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

proc corner_libs {corner} {
  lassign [dict get $::corners $corner] cells pads memories afe
  set libs [list $::platform/lib/sg13g2_stdcell_$cells.lib $::kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libs $::kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  lappend libs $::project/views/dre_afe_$afe.lib
  return $libs
}

switch $view {
  lef {
    read_lef [need $platform/lef/sg13g2_tech.lef]
    read_lef [need $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$design.lef defines no macro $design"
    }
    set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set signal 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        incr signal
      }
    }
    set width [expr {[$master getWidth] / $micron}]
    set height [expr {[$master getHeight] / $micron}]
    puts [format "check_views: lef macro %s class %s size %.3f x %.3f um, %d signal pins, supply pins %s, %d obstructions" \
      $design [$master getType] $width $height $signal [join [lsort $supplies] " "] [llength [$master getObstructions]]]
  }

  liberty {
    set corner $::env(CHECK_CORNER)
    set path [need $views/${design}_${corner}_func.lib]
    read_liberty $path
    set cell [get_lib_cells -quiet */$design]
    if {$cell eq ""} {
      fail "[file tail $path] has no cell $design"
    }
    puts "check_views: liberty [file tail $path] cell $design, [llength [get_lib_pins */$design/*]] pins,\
 [llength [$cell timing_arc_sets]] arc sets"
  }

  timing {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    foreach lib [corner_libs $corner] {
      read_liberty [need $lib]
    }
    # The kit's analog pad has no Liberty, so the synthesis black box stands in.
    read_verilog $project/flow/pad_blackbox.v
    read_verilog [need $views/$design.v]
    link_design $design
    read_sdc [need $views/${design}_$mode.sdc]
    read_spef [need $views/${design}_$corner.spef]
    report_parasitic_annotation
    check_setup -verbose
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    puts "check_views: timing $corner $mode done"
  }

  default {
    fail "unknown view $view, expected lef, liberty or timing"
  }
}
