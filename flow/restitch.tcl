# Scan chains restitched along the built clock tree
#
# Chains are first stitched by location, before there is a tree. Two
# neighbours on different branches can then see their clocks up to 0.86 ns
# apart, and hold repair piled delay cells onto such links (run main8).
# Each chain keeps its flops, its first and its last flop, and runs through
# one leaf net's flops before it moves on to the nearest other leaf net, so
# most links join flops on one leaf buffer.

set block [ord::get_db_block]
set listing $::env(RESULTS_DIR)/scan_chains.txt
set chains {}
set clocks {}
set channel [open $listing]
foreach line [split [string trim [read $channel]] "\n"] {
  regexp {^(\d+) (\S+) (\d+) (\S+)$} $line -> index clock position name
  dict lappend chains $index $name
  dict set clocks $index $clock
}
close $channel

proc restitch_position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest entry of a list of {item x y} to a point
proc restitch_nearest {entries x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set moved 0
set links 0
set same_leaf 0
set output [open $listing.restitched w]
foreach index [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $index]
  set insts [lmap name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 962 "chain $index: $name not found" }
    set inst
  }]
  set first [lindex $insts 0]
  set last [lindex $insts end]

  # flops between the ends, by leaf net
  set leaves {}
  foreach inst [lrange $insts 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [concat [list $inst] [restitch_position $inst]]
  }
  set groups {}
  foreach leaf [dict keys $leaves] {
    set members [dict get $leaves $leaf]
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
    lappend groups [list $members $x $y]
  }

  # nearest leaf net next, nearest flop next within it
  set order [list $first]
  lassign [restitch_position $first] x y
  while {[llength $groups]} {
    set pick [restitch_nearest $groups $x $y]
    set members [lindex $groups $pick 0]
    set groups [lreplace $groups $pick $pick]
    while {[llength $members]} {
      set next [restitch_nearest $members $x $y]
      lassign [lindex $members $next] inst x y
      set members [lreplace $members $next $next]
      lappend order $inst
    }
  }
  lappend order $last

  # each SI from the Q of the flop before it
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set source [[$previous findITerm Q] getNet]
    set input [$inst findITerm SCD]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
    incr links
    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr same_leaf }
  }
  set position 0
  foreach inst $order {
    puts $output "$index [dict get $clocks $index] $position [$inst getName]"
    incr position
  }
}
close $output
file rename -force $listing.restitched $listing

# buffers left without loads by the moved links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
    incr removed
    set again 1
  }
}
utl::info FLW 963 "scan chains restitched along the tree: $moved of $links links moved, $same_leaf links within one leaf net, $removed buffers left without loads removed"
