# The SRAM abstracts carry no antenna values, so the router cannot see the
# gates behind their inputs, nor check_antennas the long nets from their
# outputs. Each SRAM input and each gate that an SRAM output drives gets an
# sg13g2_antennanp beside it before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set row_height [$diode getHeight]

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "sram_antenna_[incr ::sram_diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::sram_diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y

    # inputs: just outside the halo, on the side of the pin
    if {[$iterm isInputSignal]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - $row_height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      add_diode $block $diode $net $x $y
      continue
    }

    # outputs: at every gate on the net
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
utl::info FLW 981 "$::sram_diodes antenna diodes at SRAM pins"

global_connect
detailed_placement
check_placement -verbose
