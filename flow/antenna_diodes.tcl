# The routers' antenna rounds are left out (flow/config.mk), so each SRAM
# input and each gate that an SRAM output drives gets an sg13g2_antennanp
# beside it before global routing. The kit's SRAM views give their pins'
# gate and diffusion areas, so the sign-off antenna check sees these nets.
#
# An input tied by a tie cell within tie_reach of it gets none: the tie
# cell's output diffusion guards the net, and a wire of 50 um on one layer
# stays at a ratio of about 50 to the pin's 0.2 um2 of gate, a quarter of
# the kit's limit of 200. Of the 3,172 SRAM inputs 2,316 are tied (BIST
# ports and fixed byte masks), and their diodes took the cell rows along
# the pin edges of the channels (runs y0 and y1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set row_height [$diode getHeight]
set tie_reach [expr {50.0 * $dbu}]

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "sram_antenna_[incr ::sram_diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# true if a tie cell drives the net within reach (Manhattan) of x y
proc tied_near {net x y reach} {
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    if {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} continue
    lassign [$other getAvgXY] found tx ty
    if {abs($tx - $x) + abs($ty - $y) <= $reach} { return 1 }
  }
  return 0
}

set ::sram_diodes 0
set ::sram_tied 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y

    # inputs: just outside the halo, on the side of the pin
    if {[$iterm isInputSignal]} {
      if {[tied_near $net $x $y $tie_reach]} {
        incr ::sram_tied
        continue
      }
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
utl::info FLW 991 "$::sram_diodes antenna diodes at SRAM pins, $::sram_tied inputs tied within reach left without"

global_connect
detailed_placement
check_placement -verbose
