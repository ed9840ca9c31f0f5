# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] plan.tcl]

# Split flops ({instance x y}) into parts of equal count by cutting the
# longer side of their extent, in proportion to the parts on each side
proc stitch_split {flops parts} {
  if {$parts == 1} { return [list $flops] }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first [expr {$parts / 2}]
  set count [expr {[llength $flops] * $first / $parts}]
  return [concat [stitch_split [lrange $sorted 0 $count-1] $first] \
                 [stitch_split [lrange $sorted $count end] [expr {$parts - $first}]]]
}

# Serpentine through bands of equal count along the longer side. The band
# count balances the length of the bands against the steps across each one.
proc stitch_order {flops} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set bands [lsort -integer -decreasing -index 2 $flops]
    set along 1
    set count [expr {sqrt([llength $flops] * $height / (3.0 * $width))}]
  } else {
    set bands [lsort -integer -index 1 $flops]
    set along 2
    set count [expr {sqrt([llength $flops] * $width / (3.0 * $height))}]
  }
  set size [expr {int(ceil([llength $flops] / max(1.0, round($count))))}]
  set order {}
  for {set start 0} {$start < [llength $flops]} {incr start $size} {
    set direction [expr {($start / $size) % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index $along [lrange $bands $start [expr {$start + $size - 1}]]]
  }
  return $order
}

# flops by clock port
set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    utl::error FLW 970 "[$inst getName] ($master) has no scan input"
  }
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [plan_clock_port [$inst findITerm CLK]]
  if {$clock ni $::plan(chain_clocks)} {
    utl::error FLW 971 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains of each clock, balanced by count
set chains {}
foreach clock [lsort -unique $::plan(chain_clocks)] {
  set indices [lsearch -all $::plan(chain_clocks) $clock]
  foreach index $indices part [stitch_split [dict get $domains $clock] [llength $indices]] {
    dict set chains $index [lmap flop [stitch_order $part] { lindex $flop 0 }]
  }
}

# scan_in through a delay cell to the first SI, each Q to the next SI, the
# last Q through a buffer that takes the place of the tie cell on scan_out
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core_top [[$block getCoreArea] yMax]

# The tester drives scan_in at the clock edge, and a chain often begins near
# its pin, so hold repair with placement parasitics left about 0.05 ns that
# the route took (run main: scan_in[6] -0.03 ns at the fast corner). Each
# port therefore enters through a delay cell, which setup, with over 3 ns to
# spare on these paths, can afford.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]

  # A chain neither begins nor ends on a synchronizer's first stage. At the
  # start the port would reach the synchronizer's input, and at the end its
  # possibly metastable output would reach scan_out.
  set first 0
  while {[string match $::plan(first_stage) [[lindex $chain $first] getName]]} { incr first }
  set chain [concat [list [lindex $chain $first]] [lreplace $chain $first $first]]
  set last [expr {[llength $chain] - 1}]
  while {[string match $::plan(first_stage) [[lindex $chain $last] getName]]} { incr last -1 }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block $delay_master "scan_in_buffer_$index"]
  $buffer setLocation [[$port getBBox] xMin] [expr {$core_top - 2 * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set link [odb::dbNet_create $block "scan_in_link_$index"]
  [$buffer findITerm X] connect $link
  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $link
    set output [$inst findITerm Q]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $link
    }
    puts $listing "$index [lindex $::plan(chain_clocks) $index] $position [$inst getName]"
    incr position
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set drivers [$port_net getITerms]
  if {[llength $drivers] != 1 || ![string match sg13g2_tielo* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    utl::error FLW 972 "scan_out\[$index\] is not driven by one tie cell"
  }
  set tie [[lindex $drivers 0] getInst]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation {*}[$tie getLocation]
  $buffer setPlacementStatus PLACED
  odb::dbInst_destroy $tie
  [$buffer findITerm X] connect $port_net
  [$buffer findITerm A] connect $link
  utl::info FLW 973 "chain $index on [lindex $::plan(chain_clocks) $index]: [llength $chain] flops"
}
close $listing
