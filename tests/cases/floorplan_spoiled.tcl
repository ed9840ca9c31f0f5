# Bad input for the floorplan check: a data SRAM turned to face away from its
# channel, a west pin moved to the south edge, a cell pushed under a halo,
# three keep-outs removed, a capture flop moved away from its SRAM, and a
# signal wire, a grid shape and a supply pin put on layers the floorplan bars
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

# routing layers: a signal wire on TopMetal1, a grid shape on TopMetal2 and a
# supply pin on Metal5
set tech [$block getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set metal5 [$tech findLayer Metal5]
set net [[$block findBTerm m_req_valid] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $top1 ROUTED
$encoder addPoint 200000 600000
$encoder addPoint 260000 600000
$encoder end
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $swire $top2 200000 500000 260000 510000 STRIPE
set bterm [lindex [$vdd getBTerms] 0]
odb::dbBox_create [lindex [$bterm getBPins] 0] $metal5 200000 400000 210000 410000
