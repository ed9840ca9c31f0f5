# Bad input for the clock group report: one SRAM clock pin cut from its branch
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
    break
  }
}
