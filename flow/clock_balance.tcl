# Clock balance on the global route (Celandine LSU: specification, Clock plan)
#
# The tree builder balances the tree on its own estimate of the wires. No
# layer runs north to south over an SRAM row, so a tree net with ends on two
# sides of a row is routed round the row, at up to five times the length of
# its estimate, and the registers below it arrive late; nets that run
# straight come out shorter than estimated. In run main20 the register
# arrivals spread over 0.87 ns on the tree database's estimate and over
# 1.62 ns on the extracted route (runs/main21.rst). The global route sees
# the detours: its arrivals follow the extracted ones (correlation 0.92).
#
# Before the stage's own route, the tree is therefore routed globally,
# estimated with the clock nets' capacitance (flow/layer_rc.tcl), and every
# subtree whose latest register arrives earlier than the target gets delay
# cells at its input, from the root down, so that each subtree is padded
# once and as high in the tree as it can be. The target is a high
# percentile of the register arrivals, so that a few late registers do not
# set it, but never more than a window below the latest register: in
# revision B's run rd19 the 98th percentile left 46 registers 0.52 ns
# above the target and beyond 0.5 ns of the mean. The SRAM branch is padded by the rise of the register mean, so
# that it keeps the lead set at the tree stage. Padding only adds delay:
# the registers later than the target stay where they are.

source [file join [file dirname [info script]] clock_arrival.tcl]

# Delay cells for the padding, with a delay at the slow corner that each
# is taken to give at least (ns); each pass pads what the last one left.
set ::balance_cells {
  {sg13g2_dlygate4sd3_1 0.60}
  {sg13g2_dlygate4sd2_1 0.35}
  {sg13g2_dlygate4sd1_1 0.22}
  {sg13g2_buf_4 0.08}
}

proc balance_is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_slgcp_* $master]}]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc balance_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# Arrival at each register clock pin of clk, by db instance name
proc balance_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [balance_is_tree_cell $inst]} continue
    if {"clk" ni [clock_pin_clocks $pin]} continue
    dict set arrivals [$inst getName] [clock_pin_arrival $pin slow]
  }
  return $arrivals
}

# Latest register arrival below each tree cell, from the net down
proc balance_latest {net arrivals latestVar} {
  upvar $latestVar latest
  set most -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $arrivals $name]} {
      set most [expr {max($most, [dict get $arrivals $name])}]
    } elseif {[balance_is_tree_cell $inst]} {
      set out [balance_output $inst]
      if {$out eq "NULL"} continue
      set below [balance_latest $out $arrivals latest]
      dict set latest $name $below
      set most [expr {max($most, $below)}]
    }
  }
  return $most
}

# Pads from the net down: a tree cell whose latest register is at least
# min_pad early gets cells at its input, else its own loads are looked at.
# The registers on a net whose driver could not be padded, since a late
# register shares it, get one group of cells at their clock pins, by the
# latest of them. In revision B's run rd20 registers at 2.88 ns shared
# subtrees with registers at 4.6 ns, and padding tree cells alone left 134
# registers beyond 0.5 ns of the mean.
proc balance_pad {net latest arrivals target min_pad countVar} {
  upvar $countVar count
  set early_pins {}
  set group_latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $arrivals $name]} {
      set arrival [dict get $arrivals $name]
      if {$target - $arrival >= $min_pad} {
        lappend early_pins $iterm
        set group_latest [expr {max($group_latest, $arrival)}]
      }
      continue
    }
    if {![dict exists $latest $name] || [dict get $latest $name] < -1e8} continue
    set early [expr {$target - [dict get $latest $name]}]
    if {$early >= $min_pad} {
      balance_pad_cell $inst $early count
    } else {
      set out [balance_output $inst]
      if {$out ne "NULL"} { balance_pad $out $latest $arrivals $target $min_pad count }
    }
  }
  if {[llength $early_pins]} { balance_pad_pins $early_pins [expr {$target - $group_latest}] count }
}

proc balance_summary {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set n [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
  set beyond 0
  foreach value $values { if {abs($value - $mean) > 0.5} { incr beyond } }
  return [list $mean [lindex $values 0] [lindex $values end] $beyond $n]
}

proc clock_balance {percentile window min_pad passes} {
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set sram_pins [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    get_pins [$inst getName]/A_CLK
  }]
  # The SRAM branch's first cell on the port net
  set sram_root NULL
  foreach iterm [$clk_net getITerms] {
    if {[string match sram_clock_* [[$iterm getInst] getName]]} { set sram_root [$iterm getInst] }
  }

  set_propagated_clock [all_clocks]
  lsu_layer_rc $::clock_wire_cap_scale
  global_route -congestion_iterations 60 -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [balance_arrivals]
  lassign [balance_summary $arrivals] mean0 least most beyond n
  set sram0 [expr {[tcl::mathop::+ {*}[lmap pin $sram_pins { clock_pin_arrival $pin slow }]] / [llength $sram_pins]}]
  utl::info FLW 946 [format "clock balance: %d registers at %.3f ns (%.3f to %.3f), %d beyond 0.5 ns of the mean, SRAMs at %.3f ns" \
    $n $mean0 $least $most $beyond $sram0]

  # insert_buffer legalizes each cell it puts in, which needs the
  # legalizer's grid (a crash without it)
  detailed_placement
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set values [lsort -real [dict values $arrivals]]
    set target [lindex $values [expr {int([llength $values] * $percentile)}]]
    set target [expr {max($target, [lindex $values end] - $window)}]
    set latest [dict create]
    balance_latest $clk_net $arrivals latest
    set count 0
    global_route -start_incremental
    balance_pad $clk_net $latest $arrivals $target $min_pad count
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set arrivals [balance_arrivals]
    lassign [balance_summary $arrivals] mean least most beyond n
    utl::info FLW 947 [format "clock balance, pass %d: target %.3f ns, %d delay cells, registers at %.3f ns (%.3f to %.3f), %d beyond 0.5 ns of the mean" \
      $pass $target $count $mean $least $most $beyond]
    incr total $count
    # A pass that leaves every register within 0.5 ns of the mean ends the
    # balance: in run main32 the first pass did, and the two after it padded
    # towards the 98th percentile and put 94 and 78 registers beyond again,
    # since each incremental route moves some detours.
    if {!$count || !$beyond} break
  }

  # The SRAM branch keeps its lead over the register mean
  if {$sram_root ne "NULL"} {
    set rise [expr {$mean - $mean0}]
    set count 0
    global_route -start_incremental
    balance_pad_cell $sram_root $rise count
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set sram1 [expr {[tcl::mathop::+ {*}[lmap pin $sram_pins { clock_pin_arrival $pin slow }]] / [llength $sram_pins]}]
    utl::info FLW 948 [format "clock balance: SRAM branch padded with %d cells, SRAMs at %.3f ns, lead %.3f ns (%.3f before)" \
      $count $sram1 [expr {$mean - $sram1}] [expr {$mean0 - $sram0}]]
    incr total $count
  }
  lsu_layer_rc $::wire_cap_scale
  return $total
}

# Pads a group of register clock pins on one net by the given delay: a
# buffer at the group's centre drives the group, and the delay cells go in
# ahead of it, so that each drives one short net. With a delay cell driving
# the group from its first register, revision B's second pass put
# registers 0.5 ns past the latest one before it (run rd21).
proc balance_pad_pins {iterms delay countVar} {
  upvar $countVar count
  lassign [lindex $::balance_cells end] cell cell_delay
  if {$delay < $cell_delay} return
  set pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set n [llength $iterms]
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clock_pad -net_name clock_pad_net \
    -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]]
  set net [[lindex $iterms 0] getNet]
  $net setSigType CLOCK
  incr count
  set pad [[$net getFirstOutput] getInst]
  balance_pad_cell $pad [expr {$delay - $cell_delay}] count
}

# Pads one cell's clock input by the given delay
proc balance_pad_cell {inst delay countVar} {
  upvar $countVar count
  set input [balance_clock_input $inst]
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left $delay
  foreach entry $::balance_cells {
    lassign $entry cell cell_delay
    while {$left >= $cell_delay} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clock_pad -net_name clock_pad_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      [$input getNet] setSigType CLOCK
      set left [expr {$left - $cell_delay}]
      incr count
    }
  }
}
