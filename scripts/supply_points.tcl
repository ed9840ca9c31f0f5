# Supply feed points for the sign-off drop analysis, as TOML lines for
# signoff/lsu.toml (SUPPLY_ODB). The chip's TopMetal2 grid crosses every
# TopMetal1 strap of the block at a sixth, a half and five sixths of its
# length, so each full-height strap is fed at those three points.

read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [[$block getCoreArea] dy]

foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < 0.9 * $core_height} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      set strap {}
      foreach share {0.1667 0.5 0.8333} {
        lappend strap [format {["TopMetal1", %.2f, %.2f]} $x [expr {$low + $share * ($high - $low)}]]
      }
      lappend points "  [join $strap {, }]"
    }
  }
  if {![llength $points]} { error "no TopMetal1 strap on $name" }
  puts "sources.$name = \["
  puts [join $points ",\n"]
  puts "\]"
}
