# ANALOG NETS
# Each analog pad's padres pin and its AFE pin meet on one global-route cell, where
# repair_design cannot build the net's tree (RSZ-0074). The nets join two pins only
# and need no repair, so they are set dont_touch.
set block [ord::get_db_block]
set analog 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadAnalog"} {
    continue
  }
  set net [[$inst findITerm padres] getNet]
  if {$net ne "NULL"} {
    set_dont_touch [sta::find_net [$net getName]]
    incr analog
  }
}
puts "pre_route: $analog analog nets set dont_touch"

# REPAIR MARGINS
# Detailed routing detours around the rows of look-ahead SRAMs, and some nets came
# out twice as long as their global route. The repair after global routing therefore
# works to a margin on slew and capacitance.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
