# pclk reset synchronizer beside the pclk registers

source [file join [file dirname [info script]] plan.tcl]

# The global placer pulls the synchronizer to the prst_n pin at the north
# edge, over 1.6 mm from every other pclk register in the east band. The pclk
# tree then spans the block, so its leaf buffers land far from their
# registers and the synchronizer's clock comes late (run main). Its two flops
# and the test-mode multiplexer therefore move next to the pclk register
# nearest the middle of the others, before the chains are stitched, and the
# prst_n wire is buffered by repair like any other.
set block [ord::get_db_block]
set synchronizer {}
set registers {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [plan_clock_port $pin] ne "pclk"} continue
  if {[string match u_pclk_reset.* [$inst getName]]} {
    lappend synchronizer $inst
  } else {
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $synchronizer] != 2 || ![llength $registers]} {
  utl::error FLW 980 "expected the two flops of u_pclk_reset and pclk registers, found [llength $synchronizer] and [llength $registers]"
}

# the test-mode multiplexer after the second stage
foreach inst $synchronizer {
  if {![string match *stage2* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
      lappend synchronizer [$iterm getInst]
    }
  }
}

set middle_x [lindex [lsort -integer [lmap register $registers { lindex $register 1 }]] [expr {[llength $registers] / 2}]]
set middle_y [lindex [lsort -integer [lmap register $registers { lindex $register 2 }]] [expr {[llength $registers] / 2}]]
set nearest [lindex [lsort -integer -index 0 [lmap register $registers {
  lassign $register inst x y
  list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $inst
}]] 0 1]
set target [$nearest getLocation]
foreach inst $synchronizer {
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 981 [format "%d cells of u_pclk_reset placed at (%.1f, %.1f) beside %s" [llength $synchronizer] \
  [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}] [$nearest getName]]
