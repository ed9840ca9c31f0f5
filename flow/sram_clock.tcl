# The SRAM clock pins leave clk before the tree. Left on, they join the clock
# gates on the tree builder's macro tree, which is balanced with them.
# flow/sram_branch.tcl gives them their own branch after the tree.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    utl::error FLW 992 "[$inst getName] has no A_CLK on the clk net"
  }
  $pin disconnect
  incr moved
}
utl::info FLW 993 "$moved SRAM clock pins taken off clk for the tree"

# The tree and the repairs after it read the wire parasitics of
# flow/layer_rc.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
