# Tie cells beside their loads
#
# Tie cells are placed by the global placer like any other cell, and a tie
# cell has no pull toward its one load that outweighs the density. In run
# main29 440 tied inputs lay more than 50 um from their tie cell (837 um
# for u_tag_array.u_tag_w01.u_macro/A_BIST_BM[41]); the tie cell of
# A_BIST_BM[48] of the same SRAM lay 264 um from it, and its net missed
# the slew limit at every corner of sign-off (2.393 ns against 0.595 ns at
# the slow corner, run main29a), since a tie cell drives weakly and repair
# neither sizes nor buffers it. After global placement each tie cell moves
# to the middle of its loads' pins, and the detailed placement that
# follows puts it on the nearest free site. Run after the synchronizer
# moves (flow/reset_place.tcl), whose first flop is tied.

proc tie_place {reach} {
  set block [ord::get_db_block]
  set moved 0
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    incr ties
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 942 "$moved of $ties tie cells moved to their loads"
  return $moved
}
