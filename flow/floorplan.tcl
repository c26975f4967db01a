set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc find_macro {block master_name inst_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[./\])${inst_name}\[./\]macro\$" [$inst getName]] || [$inst getName] eq $inst_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name named $inst_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap down to the site grid in x and the row grid in y, both counted from the core origin.
proc on_grid {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc fix_macro {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-24s %-6s (%.2f, %.2f) - (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ANALOG FRONT END
# dre_afe fills the corner of CORE_AREA at the south-east. The 40 um strips along its north
# and west edges carry no cells and no core grid, only signal wires that cross them. The
# first row lies on the row grid from the die origin, 2.88 um above dre_afe.
lassign $::env(CORE_AREA) core_left core_bottom core_right
set afe [find_macro $block dre_afe u_afe]
set afe_size [expr {[[$afe getMaster] getWidth] / double($dbu)}]
set afe_x [expr {$core_right - $afe_size}]
set afe_y $core_bottom
set strip 40.0
fix_macro $afe $afe_x $afe_y R0
set keepout_x [expr {$afe_x - $strip}]
set keepout_y [expr {$afe_y + $afe_size + $strip}]
odb::dbBlockage_create $block [expr {round($keepout_x * $dbu)}] [$core yMin] [$core xMax] [expr {round($keepout_y * $dbu)}]

# The view draws the digital pins on the tracks of flow/make_tracks.tcl for one placement,
# and they stay on them only where dre_afe moves by whole tracks. Stop on any other die side.
foreach iterm [$afe getITerms] {
  set box [$iterm getBBox]
  if {[$box dx] == [$box dy] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {[$box dx] < [$box dy]} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  }
  if {[lsearch -exact -integer $tracks $centre] < 0} {
    error "floorplan: dre_afe pin [[$iterm getMTerm] getName] misses the [$layer getName] tracks at (${afe_x}, ${afe_y}), the die side must be a multiple of 12 um"
  }
}

# SRAM OUTLINES
set sram32 RM_IHPSG13_1P_256x32_c2_bm_bist
set sram48 RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_short 118.78
set sram32_long 416.64
set sram48_long 596.48
set channel 40.0

# HISTORY COLUMNS
# The FIR lanes read all four history SRAMs in lockstep, so the SRAMs stand upright on
# both sides of a 522 um lane channel with their pins toward it. hist0 and hist1 turn R90
# (pins east) on the core's west edge, hist2 and hist3 R270 (pins west) against the strip.
set hist_west_x $core_x
set hist_east_x [on_grid [expr {$keepout_x - $sram_short}] $core_x $site_width]
set hist_low_y $core_y
set hist_high_y [on_grid [expr {$core_y + $sram32_long + $channel + $row_height - 1e-3}] $core_y $row_height]
fix_macro [find_macro $block $sram32 hist0] $hist_west_x $hist_low_y R90
fix_macro [find_macro $block $sram32 hist1] $hist_west_x $hist_high_y R90
fix_macro [find_macro $block $sram32 hist2] $hist_east_x $hist_low_y R270
fix_macro [find_macro $block $sram32 hist3] $hist_east_x $hist_high_y R270

# COEFFICIENT MEMORY
# One coef read serves every lane, so coef closes the lane channel's south end on the core
# edge, mirrored (MX) so its pins face north into the channel.
set lane_left [expr {$hist_west_x + $sram_short}]
set lane_right $hist_east_x
set coef_x [on_grid [expr {($lane_left + $lane_right - $sram32_long) / 2.0}] $core_x $site_width]
fix_macro [find_macro $block $sram32 coef] $coef_x $core_y MX

# LOOK-AHEAD SRAMS
# The look-ahead SRAMs ring the LMS and crossfade logic on three sides, all pins
# inward. look0 and look2 lie on the north edge pins down (R0), with the east one 33.28 um
# west of the inner corner and the west one a macro channel further west. look1 and
# look3 stand upright on the west and east core edges, pins east (R90) and west (R270),
# centred between the strip's top and the north row. A row across the arm would block
# Metal1 to Metal4, and Metal5 runs east-west, so nothing would cross it north-south.
set look_east_x [on_grid [expr {$keepout_x - 33.28}] $core_x $site_width]
set look_west_x [on_grid [expr {$look_east_x - $channel - $sram48_long}] $core_x $site_width]
set look_upper_y [on_grid [expr {$core_top - $sram_short}] $core_y $row_height]
set look_side_y [on_grid [expr {($keepout_y + $look_upper_y - $sram48_long) / 2.0}] $core_y $row_height]
set look_side_east_x [on_grid [expr {$core_right - $sram_short}] $core_x $site_width]
fix_macro [find_macro $block $sram48 look0] $look_west_x $look_upper_y R0
fix_macro [find_macro $block $sram48 look1] $core_x $look_side_y R90
fix_macro [find_macro $block $sram48 look2] $look_east_x $look_upper_y R0
fix_macro [find_macro $block $sram48 look3] $look_side_east_x $look_side_y R270

# CHANNEL BLOCKAGES
# The placer fills the 40 to 53 um gaps between macros with logic, and global routing
# then overflows at their mouths. Soft blockages keep them for wires and repair buffers.
proc soft_blockage {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

set hist_low_top [expr {$hist_low_y + $sram32_long}]
set coef_top [expr {$core_y + $sram_short}]
set look_gap_x [expr {$look_west_x + $sram48_long}]
soft_blockage $block $hist_west_x $hist_low_top $lane_left $hist_high_y
soft_blockage $block $hist_east_x $hist_low_top [expr {$hist_east_x + $sram_short}] $hist_high_y
soft_blockage $block $lane_left $core_y $coef_x $coef_top
soft_blockage $block [expr {$coef_x + $sram32_long}] $core_y $lane_right $coef_top
soft_blockage $block $look_gap_x $look_upper_y $look_east_x [expr {$look_upper_y + $sram_short}]

# ROWS
# cut_rows sees macros but not blockages, so rows are first cut back from the keep-out
# by hand. Rows then end SRAM_HALO um short of every macro, which keeps the cells' N-well
# 1.8 um from the SRAMs' own (NW.b1), and none under 14 um is kept.
set row_min_width 14.0
set keepout_left [expr {round($keepout_x * $dbu)}]
set keepout_top [expr {round($keepout_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_left - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites * [$site getWidth] >= $row_min_width * $dbu} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO) -row_min_width $row_min_width

# MACRO PLACER
# ORFS calls rtl_macro_placer after this script although every macro is fixed. It counts
# dre_afe twice, as a macro and under its blockage, and stops with MPL-0065 once the
# logic is at full size, so it is replaced for this step.
proc rtl_macro_placer {args} {
  puts "floorplan: every macro is fixed, rtl_macro_placer skipped"
}
