# Scan flops in place of plain ones. This must run before the power grid,
# because scan_replace crashes on this kit once the grid is built.
scan_replace

# Every scan enable joins the scan_en port now, so that the flow buffers and
# times that net. Scan data inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
  $pin connect $scan_enable
  incr joined
}
utl::info FLW 921 "$joined scan enables joined to scan_en"
