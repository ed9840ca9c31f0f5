# Capture flops: each flop whose D input an SRAM output drives alone
# (antenna diodes aside). Returns pairs of the SRAM output pin and the
# flop's D pin (dbITerms). The floorplan keeps each within reach of its
# pin (scripts/check_floorplan.tcl), and the repair round after the
# detailed route leaves them unsized (flow/eco_route.tcl).
proc capture_flop_pins {} {
  set pairs {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $pin && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend others $iterm }
      }
      if {[llength $others] != 1 || [llength [$net getBTerms]]} continue
      set other [lindex $others 0]
      if {[[$other getInst] findITerm CLK] eq "NULL" || [[$other getMTerm] getName] ne "D"} continue
      lappend pairs [list $pin $other]
    }
  }
  return $pairs
}
