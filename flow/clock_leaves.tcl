# Clock tree leaves within the fanout and slew limits

set block [ord::get_db_block]

# Splits the loads of a clock net into groups along the longer side of their
# extent. The driver keeps the first group and moves to its middle, and a
# clone of the driver on the same input net takes each other group.
proc leaf_split {net parts} {
  set block [ord::get_db_block]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    utl::warn FLW 982 "[$net getName] has [llength $loads] loads and no buffer to clone"
    return 0
  }

  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set size [expr {([llength $loads] + $parts - 1) / $parts}]
  set input [[$driver findITerm A] getNet]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} continue
    if {$part == 0} {
      set buffer $driver
    } else {
      # A driver split before keeps the name of its first clone taken
      set suffix "_split$part"
      while {[$block findInst "[$driver getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {
        append suffix "_$part"
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]$suffix"]
      set branch [odb::dbNet_create $block "[$net getName]$suffix"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    set count [llength $group]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double($count))}] \
      [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double($count))}]
    $buffer setPlacementStatus PLACED
  }
  return [expr {$parts - 1}]
}

proc leaf_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Where a gated tree is small, the tree builder can merge its upper levels
# into one buffer with more than 8 loads (16 on the fill clock in run main).
# Such a driver gets a clone for each further group of 8 loads, so that the
# branch keeps its depth and its latency.
set limit 8
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [leaf_loads $net] > $limit} { lappend crowded $net }
}
foreach net $crowded {
  set loads [leaf_loads $net]
  set clones [leaf_split $net [expr {($loads + $limit - 1) / $limit}]]
  utl::info FLW 983 "[$net getName]: $loads loads split over $clones clones of its driver"
}

# Clock nets that reach registers across an SRAM row. No vertical layer is
# free over the rows, so the route detours. In the global route of run be1
# two registers whose tree buffer sat in the channel below saw 386 ps of
# slew at the slow corner, where placement had estimated under 140 ps.
# The loads on the far side of a row from the driver get a clone of it on
# that side, so that the crossing moves to the clone's input.
set ::clock_leaf_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_leaf_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc leaf_across {x0 y0 x1 y1} {
  foreach macro $::clock_leaf_macros {
    lassign $macro left bottom right top
    if {$left < max($x0, $x1) && $right > min($x0, $x1) && $bottom > min($y0, $y1) && $top < max($y0, $y1)} { return 1 }
  }
  return 0
}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
  }
  if {$driver eq "NULL" || !$registers || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x0 y0
  set sides {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {[leaf_across $x0 $y0 $x $y]} { dict lappend sides [expr {$y > $y0 ? "north" : "south"}] [list $iterm $x $y] }
  }
  set input [[[$driver getInst] findITerm A] getNet]
  foreach side [dict keys $sides] {
    set group [dict get $sides $side]
    set clone [odb::dbInst_create $block [[$driver getInst] getMaster] "[[$driver getInst] getName]_$side"]
    set branch [odb::dbNet_create $block "[$net getName]_$side"]
    $branch setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $branch
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    set count [llength $group]
    $clone setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double($count))}] \
      [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double($count))}]
    $clone setPlacementStatus PLACED
    incr crossings
  }
  if {[leaf_loads $input] > $limit} { utl::warn FLW 989 "[$input getName] drives [leaf_loads $input] loads after a row crossing was split" }
}
utl::info FLW 990 "$crossings clock buffers added beyond an SRAM row"

# Leaf buffers beside their registers. The builder leaves some leaf buffers
# of the gated trees 300 to 700 um from their registers, and the slew at the
# far clock pins reached 300 ps with placement parasitics (run main: 211 ps
# routed, at the typical corner). Such a buffer first moves to the middle of
# its loads, which shifts the wire to its input, where one buffer drives it.
# Where its loads are spread too far for that, they are split in two. The
# target of 140 ps at the slow corner leaves 10 ps under the limit of 150 ps
# for the legalization after repair.
set_propagated_clock [all_clocks]
set target_slew 0.140
set moved {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $target_slew} { dict set slow [[sta::sta_to_db_pin $pin] getNet] 1 }
  }
  if {![dict size $slow]} break
  set changes 0
  foreach net [dict keys $slow] {
    if {[dict exists $moved [$net getName]]} {
      incr changes [leaf_split $net 2]
    } else {
      incr changes [expr {[leaf_split $net 1] + 1}]
      dict set moved [$net getName] 1
    }
  }
  utl::info FLW 987 "[dict size $slow] clock leaf nets over [expr {$target_slew * 1000}] ps, $changes buffers moved or added"
}

estimate_parasitics -placement
set worst 0.0
foreach pin [sta::all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
utl::info FLW 988 [format "worst register clock pin slew %.3f ns" $worst]
