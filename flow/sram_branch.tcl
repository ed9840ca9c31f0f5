# SRAM clock branch from the clk pin, built after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]

proc branch_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Buffers one group of pins on their net and returns the new buffer's input
proc branch_buffer {iterms x y cell name} {
  set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set net_option [expr {[llength $pins] > 1 ? [list -net [[[lindex $iterms 0] getNet] getName]] : {}}]
  insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -buffer_name $name -location [list $x $y]
  set driver {}
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# clock pins that flow/sram_clock.tcl took off, back on the port net
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne "NULL"} { utl::error FLW 994 "[$inst getName]/A_CLK is still on [[$pin getNet] getName]" }
  $pin connect $port_net
  lappend sram_pins $pin
}
estimate_parasitics -placement

# Pins in groups by the channel that they face, north to south
set sorted [lsort -real -decreasing -index 2 [lmap pin $sram_pins { concat $pin [branch_location $pin] }]]
set groups {}
set group {}
set last {}
foreach entry $sorted {
  lassign $entry pin x y
  if {$last ne "" && $last - $y > 150.0} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
  set last $y
}
lappend groups $group

set field_west [tcl::mathfunc::min {*}[lmap pin $sram_pins { expr {[[[$pin getInst] getBBox] xMin] / double($dbu)} }]]
set spine_x [expr {$field_west - 15.0}]

# leaf buffer in each channel, and its tap at the field's west edge
set buffer sg13g2_buf_16
set taps {}
set index 0
foreach group $groups {
  set xs [lmap entry $group { lindex $entry 1 }]
  set ys [lmap entry $group { lindex $entry 2 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set leaf [branch_buffer [lmap entry $group { lindex $entry 0 }] $x $y $buffer sram_clock_leaf$index]
  lappend taps [branch_buffer [list $leaf] $spine_x $y $buffer sram_clock_tap$index]
  incr index
}

# middle buffer, a repeater, and the root at the clk pin
set tap_ys [lmap tap $taps { lindex [branch_location $tap] 1 }]
set middle_y [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2.0}]
set middle [branch_buffer $taps $spine_x $middle_y $buffer sram_clock_middle]
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 5.0}]
set repeater [branch_buffer [list $middle] [expr {($root_x + $spine_x) / 2.0}] [expr {($root_y + $middle_y) / 2.0}] $buffer sram_clock_repeater]
set branch_root [branch_buffer [list $repeater] $root_x $root_y $buffer sram_clock_root]
utl::info FLW 974 "SRAM clock branch: [llength $sram_pins] pins in [llength $groups] channels"

# Schedule. The branch comes out earlier than the register leaves' mean
# arrival needs, so delay cells go in ahead of its root while the lead at the
# slow corner is above SRAM_CLOCK_LEAD + 0.05 ns, each measured in place,
# since its delay into the root buffer is about a quarter above the kit's
# light-load figure. A cell that would take the lead under SRAM_CLOCK_NEED
# comes out again and the next smaller one is tried: in run ck1 one
# sg13g2_dlygate4sd2_1 took the lead from 1.42 ns to 1.03 ns.
source [file join [file dirname [info script]] clock_arrival.tcl]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set lead $::env(SRAM_CLOCK_LEAD)
set need $::env(SRAM_CLOCK_NEED)
set sram_sta_pins [lmap pin $sram_pins { get_pins [[$pin getInst] getName]/A_CLK }]

proc sram_lead {pins target} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk slow]
  set arrivals [lmap pin $pins { clock_pin_arrival $pin slow }]
  set srams [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 975 [format "registers at %.3f ns, SRAMs at %.3f ns (%.3f to %.3f), lead %.3f ns for %.3f" \
    $registers $srams [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$registers - $srams}] $target]
  return [expr {$registers - $srams}]
}

set current [sram_lead $sram_sta_pins $lead]
for {set step 0} {$step < 10 && $current > $lead + 0.05} {incr step} {
  set placed 0
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
    set root [get_pins [[$branch_root getInst] getName]/[[$branch_root getMTerm] getName]]
    insert_buffer -buffer_cell $cell -load_pins [list $root] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net -location [list $root_x [expr {$root_y - 5.0}]]
    set delay_cell [[[$branch_root getNet] getFirstOutput] getInst]
    set after [sram_lead $sram_sta_pins $lead]
    if {$after >= $need} {
      set current $after
      set branch_root [$delay_cell findITerm A]
      set placed 1
      break
    }
    remove_buffers [list [$delay_cell getName]]
  }
  if {!$placed} break
}
if {$current < $need} {
  utl::warn FLW 977 [format "the SRAM branch leads by %.3f ns only, short of %.3f" $current $need]
}
