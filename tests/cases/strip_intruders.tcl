# Bad input for the strip check: a cell, a routed net with a via, a pin, a
# routing and a placement blockage, a fill shape and a supply stripe, each
# 20 um east of revision B's edge
set probe_block [ord::get_db_block]
set probe_tech [ord::get_db_tech]
set probe_dbu [$probe_block getDbUnitsPerMicron]
set probe_edge [[$probe_block getDieArea] xMax]
set probe_x [expr {$probe_edge + 20 * $probe_dbu}]
set probe_y [expr {600 * $probe_dbu}]
set probe_metal2 [$probe_tech findLayer Metal2]
set probe_metal3 [$probe_tech findLayer Metal3]

set probe_filler [odb::dbInst_create $probe_block [[ord::get_db] findMaster sg13g2_fill_1] strip_probe_cell]
$probe_filler setLocation $probe_x $probe_y
$probe_filler setPlacementStatus PLACED

set probe_net [odb::dbNet_create $probe_block strip_probe_net]
set probe_wire [odb::dbWire_create $probe_net]
set probe_encoder [odb::dbWireEncoder]
$probe_encoder begin $probe_wire
$probe_encoder newPath $probe_metal2 ROUTED
$probe_encoder addPoint [expr {$probe_edge - 10 * $probe_dbu}] $probe_y
$probe_encoder addPoint $probe_x $probe_y
$probe_encoder addTechVia [$probe_tech findVia Via2_YX]
$probe_encoder addPoint $probe_x [expr {$probe_y + 5 * $probe_dbu}]
$probe_encoder end

set probe_port [odb::dbBTerm_create [odb::dbNet_create $probe_block strip_probe_pin] strip_probe_pin]
$probe_port setIoType INPUT
set probe_pin [odb::dbBPin_create $probe_port]
odb::dbBox_create $probe_pin $probe_metal3 $probe_x $probe_y [expr {$probe_x + 800}] [expr {$probe_y + 200}]
$probe_pin setPlacementStatus PLACED

odb::dbObstruction_create $probe_block $probe_metal3 $probe_x $probe_y [expr {$probe_x + 5 * $probe_dbu}] [expr {$probe_y + 5 * $probe_dbu}]
odb::dbFill_create $probe_block 0 0 $probe_metal3 $probe_x [expr {$probe_y + 10 * $probe_dbu}] [expr {$probe_x + 2 * $probe_dbu}] [expr {$probe_y + 12 * $probe_dbu}]
odb::dbBlockage_create $probe_block $probe_x [expr {$probe_y + 20 * $probe_dbu}] [expr {$probe_x + 5 * $probe_dbu}] [expr {$probe_y + 25 * $probe_dbu}]
odb::dbSBox_create [lindex [[$probe_block findNet VDD] getSWires] 0] [$probe_tech findLayer Metal5] \
  $probe_x [expr {$probe_y + 30 * $probe_dbu}] [expr {$probe_x + 5 * $probe_dbu}] [expr {$probe_y + 32 * $probe_dbu}] STRIPE
