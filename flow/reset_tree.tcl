# Reset trees of strong buffers

# Repair builds the reset nets from the smallest buffers that meet the kit's
# slew limit of 2.5 ns, eight levels deep on the clk side. Placement
# estimates left 0.22 ns of recovery slack, and the routed wires of run main
# turned that into a miss of 2.4 ns. Every buffer below a reset
# synchronizer's test-mode multiplexer is therefore sized up until its
# output slew is within 0.3 ns at the slow corner. A resized cell loses its
# wire estimate, so each round of sizing is judged on a fresh estimate.
set block [ord::get_db_block]
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set target_slew 0.3

proc reset_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend found $inst {*}[reset_tree_buffers [[$inst findITerm X] getNet]]
  }
  return $found
}

# buffers below each synchronizer's multiplexer
set trees {}
foreach stage [$block getInsts] {
  if {![string match u_*_reset.stage2* [$stage getName]] || ![string match sg13g2_sdf* [[$stage getMaster] getName]]} continue
  set root NULL
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set root [[$inst findITerm X] getNet]
    }
  }
  if {$root eq "NULL"} { utl::error FLW 985 "no test-mode multiplexer after [$stage getName]" }
  dict set trees [$root getName] [reset_tree_buffers $root]
}

set original [dict create]
dict for {root buffers} $trees {
  foreach inst $buffers { dict set original [$inst getName] [[$inst getMaster] getName] }
}
for {set round 0} {$round < [llength $sizes]} {incr round} {
  estimate_parasitics -placement
  set changes {}
  dict for {root buffers} $trees {
    foreach inst $buffers {
      set name [$inst getName]
      if {[get_property [get_pins $name/X] slew_max] <= $target_slew} continue
      set next [lindex $sizes [expr {[lsearch $sizes [[$inst getMaster] getName]] + 1}]]
      if {$next ne ""} { lappend changes $name $next }
    }
  }
  if {![llength $changes]} break
  foreach {name cell} $changes { replace_cell $name $cell }
}
estimate_parasitics -placement

dict for {root buffers} $trees {
  set resized 0
  set worst 0.0
  foreach inst $buffers {
    if {[[$inst getMaster] getName] ne [dict get $original [$inst getName]]} { incr resized }
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/X] slew_max])}]
  }
  utl::info FLW 986 [format "reset tree %s: %d buffers, %d resized, worst slew %.3f ns" $root [llength $buffers] $resized $worst]
}

# Shift mode times rst_n and prst_n as tester data, with a removal check at
# the synchronizer's own two flops, which take the port net directly. The
# flow reads the func SDC, which drops hold on the reset ports, so nothing
# else repairs that check. Each of those reset pins gets a delay cell.
foreach stage [$block getInsts] {
  if {![string match u_*_reset.stage* [$stage getName]] || ![string match sg13g2_sdf* [[$stage getMaster] getName]]} continue
  set pin [$stage findITerm RESET_B]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [$stage getName]/RESET_B]] \
    -buffer_name reset_delay -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
