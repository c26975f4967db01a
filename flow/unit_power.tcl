proc fail {message} {
  puts "unit_power: FAIL $message"
  exit 1
}

foreach name {ODB_FILE SPEF_FILE ACTIVITY_FILE CORNER OUT_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}

# LIBERTY OF THE CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIB_DIR)] && $::env(CELL_LIB_DIR) ne ""} { set cells $::env(CELL_LIB_DIR) }
set views [file normalize [file join [file dirname [info script]] .. views]]
switch $::env(CORNER) {
  slow {
    set libs [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
      $views/dre_afe_slow_1p08V_125C.lib]
  }
  typ {
    set libs [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
      $views/dre_afe_typ_1p20V_25C.lib]
  }
  fast {
    set libs [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
      $views/dre_afe_fast_1p32V_m40C.lib]
  }
  default { fail "unknown corner $::env(CORNER)" }
}

# The timer takes no activity behind a clocked output of a macro, which would leave the
# SRAM read data and the AFE codes without switching. Copies of the macro views turn
# those arcs combinational, as signoff does for its power run.
file mkdir $::env(OUT_DIR)
foreach lib $libs {
  if {![file exists $lib]} { fail "$lib is missing" }
  if {[string match */sg13g2_stdcell_* $lib] || [string match */sg13g2_io_* $lib]} {
    read_liberty $lib
    continue
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set copy [file join $::env(OUT_DIR) [file tail $lib]]
  set stream [open $copy w]
  puts -nonewline $stream [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational"]
  close $stream
  read_liberty $copy
}

# DATABASE AND PARASITICS
foreach name {ODB_FILE SPEF_FILE ACTIVITY_FILE} {
  if {![file exists $::env($name)]} { fail "$::env($name) is missing" }
}
read_db $::env(ODB_FILE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
read_spef $::env(SPEF_FILE)
sta::set_path_divider /

# BOARD
set_cmd_units -time ns -capacitance pF
foreach port [get_ports *] {
  switch [get_property $port direction] {
    input { set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 $port }
    output { set_load -pin_load 10.0 $port }
  }
}

# ACTIVITY
# The file holds the switching of the signoff activity run, one entry per pin, with the
# hierarchy written with dots.
namespace eval ::so {}
source $::env(ACTIVITY_FILE)
if {![array exists ::so::activity]} { fail "$::env(ACTIVITY_FILE) sets no activity" }

# POWER AND OUTPUT ACTIVITY PER INSTANCE
set table [open [file join $::env(OUT_DIR) instances_$::env(CORNER).tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set outputs [open [file join $::env(OUT_DIR) outputs_$::env(CORNER).tsv] w]
puts $outputs "instance\tcell\tpin\tdensity_per_s\tduty\torigin"
set annotated 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set activity [get_property $pin activity]
    if {[lindex $activity 2] eq "user"} { incr annotated } else { incr unannotated }
    if {[get_property $pin direction] ne "output"} continue
    puts $outputs [join [list $name $cell [get_property $pin lib_pin_name] {*}$activity] \t]
  }
}
close $table
close $outputs
puts "unit_power: corner $::env(CORNER), $annotated pins annotated, $unannotated not"
if {$annotated == 0} { fail "no pin took the activity" }
puts "unit_power: DONE"
