# LONG NETS ON FAILING PATHS
# repair_timing leaves some paths short of the margin with a weak gate driving a long
# net (hist3's BIST compare: an o21ai_1 across 180 um, 0.58 ns, where its rebuffering
# failed with RSZ-0075). For each endpoint still under the margin, its worst path is
# walked, and each net on it that a drive-1 standard cell drives across more than
# ECO_LONG_NET um gets a buffer at the driver, which then drives only the buffer.
# Returns the number of buffers inserted.
proc buffer_long_nets {margin length buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($length * $dbu)}]
  set nets {}
  # Names only: the path objects die with the next timing search.
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$margin * 1e-9}]] {
    set endpoint [get_full_name [$path_end pin]]
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![string match sg13g2_*_1 $master]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      set box [$inst getBBox]
      set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
      foreach load [$net getITerms] {
        set lbox [[$load getInst] getBBox]
        set x0 [expr {min($x0, [$lbox xMin])}]; set x1 [expr {max($x1, [$lbox xMax])}]
        set y0 [expr {min($y0, [$lbox yMin])}]; set y1 [expr {max($y1, [$lbox yMax])}]
      }
      set span [expr {($x1 - $x0) + ($y1 - $y0)}]
      if {$span > $limit && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] [list [$inst getName] $master [expr {$span / double($dbu)}] $endpoint]
      }
    }
  }
  set count 0
  dict for {name info} $nets {
    lassign $info driver master span endpoint
    set box [[$block findInst $driver] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -net [get_nets $name] -buffer_cell [get_lib_cells */$buffer] -location [list $x $y] \
      -buffer_name eco_long_[incr count] -net_name eco_long_net_$count
    puts [format "eco: long net %s from %s (%s) over %.0f um on the path to %s: %s inserted" \
      $name $driver $master $span $endpoint eco_long_$count]
  }
  puts "eco: $count long nets buffered under a margin of $margin ns"
  return $count
}
