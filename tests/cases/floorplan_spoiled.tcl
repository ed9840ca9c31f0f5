# Bad input for the floorplan check: a data SRAM turned to face away from its
# channel, a west pin moved to the south edge, a cell pushed under a halo,
# three keep-outs removed and a capture flop moved away from its SRAM
set block [ord::get_db_block]
set macro [plan_find_macro $block RM_IHPSG13_1P_256x48_c2_bm_bist u_data_w1_even]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

set pin [lindex [[$block findBTerm m_req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 0 100200 800

set edge [[$macro getBBox] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    $inst setLocation [expr {$edge - 1000}] [[$macro getBBox] yMin]
    break
  }
}

# column gap beside data way 0 left open, capture flop 100 um along the channel
set sram [plan_find_macro $block RM_IHPSG13_1P_256x48_c2_bm_bist u_data_w0_even]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] == [[$sram getBBox] xMax] && [[$blockage getBBox] yMin] == [[$sram getBBox] yMin]} {
    odb::dbBlockage_destroy $blockage
  }
}
set flop [[lindex [lsearch -all -inline -not -exact [[[$sram findITerm {A_DOUT[0]}] getNet] getITerms] [$sram findITerm {A_DOUT[0]}]] 0] getInst]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 100000}] $y

# partial blockage east of the tag rows removed
set tags [plan_find_macro $block RM_IHPSG13_1P_64x64_c2_bm_bist u_tag_w01]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] == [[$tags getBBox] xMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# soft blockage at the east mouth of the tag channel removed
set reach [expr {round([dict get $::plan(mouths) u_tag_w01] * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] == [[$tags getBBox] xMax] - $reach} {
    odb::dbBlockage_destroy $blockage
  }
}
