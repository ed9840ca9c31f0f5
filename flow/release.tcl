# Capture flops held beside their SRAMs go back to PLACED, so that repair can
# size them and legalization can move them.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  $inst setPlacementStatus PLACED
  incr released
}
utl::info FLW 953 "$released held flops released"

# The detailed placer takes every blockage that is not soft as hard, so the
# channels' partial blockages, which only the global placer needs, turn soft.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { $blockage setSoft }
}

source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] tie_place.tcl]
tie_place [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
