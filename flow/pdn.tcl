# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {VDD} -inst_pattern {^u_afe$} -pin_pattern {^dvdd$} -power
add_global_connection -net {VSS} -inst_pattern {^u_afe$} -pin_pattern {^dvss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# KEEP-OUTS
# No core supply metal may cross dre_afe or the 40 um strips north and west of it, nor
# run between dre_afe and its pads, where it would close a digital current loop around
# the analog block. A TopMetal obstruction from the placement keep-out out to the pads
# makes pdngen stop straps at the strips and leave the ring open on the south and east
# sides. flow/pdn_post.tcl removes it again.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set pad_south [$core yMin]
set pad_east [$core xMax]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
      set pad_south [expr {min($pad_south, [$box yMax])}]
    }
    if {[$box xMin] >= [$core xMax]} {
      set pad_east [expr {max($pad_east, [$box xMin])}]
    }
  }
}
foreach layer {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$keepout xMin] $pad_south $pad_east [$keepout yMax]
}

# PAD CONNECTIONS
# -connect_to_pads joins the ring to the rails of every pad cell, and those straps then
# cut core straps off the ring. Only the VDD and VSS pads stay on the core nets while
# pdngen runs. flow/pdn_post.tcl connects the other pad cells' rails again.
suppress_message PDN 189
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]] || [regexp {^pad_(vdd|vss)_[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch {vdd vss} [[$iterm getMTerm] getName]] >= 0} {
      $iterm disconnect
    }
  }
}

# CORE GRID
define_pdn_grid -name {core_grid} -voltage_domains {CORE}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths {14.0} -spacings {5.0} \
  -core_offsets {3.0} -connect_to_pads
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring

# Straps come as VDD and VSS pairs, evenly spaced at half the pitch. Within half an
# arm's width of the inner corner of the L they are twice as wide at half the pitch.
proc strap_zone {layer start end width pitch} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origin [expr {[$core xMin] / double($dbu)}]
  } else {
    set origin [expr {[$core yMin] / double($dbu)}]
  }
  set count [expr {int(($end - $start) / $pitch)}]
  set offset [expr {$start - $origin + ($end - $start - ($count - 0.5) * $pitch) / 2.0}]
  add_pdn_stripe -grid {core_grid} -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $offset -number_of_straps $count -starts_with POWER -extend_to_core_ring
}

lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set dbu [$block getDbUnitsPerMicron]
set corner_x [expr {[$keepout xMin] / double($dbu)}]
set corner_y [expr {[$keepout yMax] / double($dbu)}]
set reach_x [expr {($corner_x - $core_left) / 2.0}]
set reach_y [expr {($core_top - $corner_y) / 2.0}]
strap_zone TopMetal1 $core_left [expr {$corner_x - $reach_x}] 4.0 95.0
strap_zone TopMetal1 [expr {$corner_x - $reach_x}] [expr {$corner_x + $reach_x}] 8.0 47.5
strap_zone TopMetal1 [expr {$corner_x + $reach_x}] $core_right 4.0 95.0
strap_zone TopMetal2 $core_bottom [expr {$corner_y - $reach_y}] 4.0 95.0
strap_zone TopMetal2 [expr {$corner_y - $reach_y}] [expr {$corner_y + $reach_y}] 8.0 47.5
strap_zone TopMetal2 [expr {$corner_y + $reach_y}] $core_top 4.0 95.0

add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# VDD! reaches 38.8 um in from the pin edge and VDDARRAY! starts at 45.5 um, so VDD
# straps 19.4 um in from either edge hit one band each, whichever way the macro faces.
proc sram_insts {orients} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [lsearch $orients [$inst getOrient]] >= 0} {
      lappend found "^[$inst getName]\$"
    }
  }
  return $found
}

define_pdn_grid -macro -name {sram_flat} -instances [sram_insts {R0 MX MY R180}] -grid_over_boundary
add_pdn_stripe -grid {sram_flat} -layer {Metal5} -width {6.0} -spacing {34.0} -pitch {80.0} -offset {19.39} \
  -starts_with POWER
add_pdn_connect -grid {sram_flat} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_flat} -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name {sram_upright} -instances [sram_insts {R90 R270 MXR90 MYR90}] -grid_over_boundary
add_pdn_stripe -grid {sram_upright} -layer {TopMetal1} -width {6.0} -spacing {34.0} -pitch {80.0} -offset {19.39} \
  -starts_with POWER
add_pdn_connect -grid {sram_upright} -layers {Metal4 TopMetal1}
add_pdn_connect -grid {sram_upright} -layers {TopMetal1 TopMetal2}
