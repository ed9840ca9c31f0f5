# Supply via stacks thinned out in the channels (after the grid is built)
#
# The core grid joins each Metal1 rail to every TopMetal1 strap of its net
# by a via stack from Metal1 to TopMetal1. Its Metal5 landing (0.62 um high)
# takes three Metal5 tracks and its Metal3 landing one Metal3 track, so in a
# channel each column of the global route's grid under a strap offers 25
# horizontal tracks a cell row where the others offer 28. That column is the
# channel's narrowest point: the one channel overflow left after the first
# global route sat under a strap in runs y0 and y1, and in run y1 after ten
# rounds 17 of the 28 channel overflows did. With every stack in the
# channels taken out (runs main7, main8) the first global route had no
# overflow, but the rails, fed only from the channels' ends, dropped 3.27%
# at the sign-off ir check (run main8). So a stack stays on every fourth
# strap of its net, which puts a feed at most 302 um from any point of a
# channel rail. The kept columns fall beside the densest column of the tag
# channel (x = 1,150 um), not under it.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channels: the spaces of more than the back-to-back gap between two rows
set channels {}
foreach gap [plan_row_gaps $block] {
  if {[lindex $gap 4] > 8} { lappend channels [lrange $gap 0 3] }
}

# the channel box that holds a shape, or an empty string
proc inside_channel {channels shape} {
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} { return $box }
  }
  return ""
}

# The core grid's stacks are the only vias of the rail width (0.44 um) under
# a TopMetal1 strap (2.2 um); the SRAM grids use other vias. Each stack's
# Metal5 patch lies within its TopVia1. A stack stays where its rail does
# not leave the channel, as on the short rows that the macro halos leave in
# the column gap, whose rails have no other stack.
set pitch [expr {round(75.6 * $dbu)}]
set stride 4
set stacks 0
set patches 0
set kept 0
set thinned 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set vias {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "Metal1"} { lappend rails $shape }
        if {$layer eq "TopMetal1" && [$shape getDX] == round(2.2 * $dbu)} { lappend straps [expr {([$shape xMin] + [$shape xMax]) / 2}] }
        continue
      }
      set box [inside_channel $channels $shape]
      if {$box eq ""} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      if {![string match "via*_2200_440_*" [$via getName]]} continue
      set centre [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      dict lappend vias $centre [list $shape [$via getName] $box]
    }
  }
  set first [tcl::mathfunc::min {*}$straps]
  set removed {}
  dict for {centre shapes} $vias {
    lassign $centre x y
    if {round(double($x - $first) / $pitch) % $stride == 0} {
      incr thinned
      continue
    }
    lassign [lindex $shapes 0 2] x0 y0 x1 y1
    set leaves 0
    foreach rail $rails {
      if {[$rail xMin] <= $x && $x <= [$rail xMax] && [$rail yMin] <= $y && $y <= [$rail yMax]} {
        if {[$rail xMin] < $x0 || [$rail xMax] > $x1} { set leaves 1 }
      }
    }
    if {!$leaves} {
      incr kept
      continue
    }
    foreach item $shapes {
      lassign $item shape name
      if {[string match "via5_6_*" $name]} {
        lappend removed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr stacks
      }
      odb::dbSBox_destroy $shape
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
      foreach box $removed {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
          odb::dbSBox_destroy $shape
          incr patches
          break
        }
      }
    }
  }
}
if {$stacks == 0} {
  utl::error FLW 995 "no supply via stack found in the channels [lmap box $channels { lmap v $box { expr {$v / double($dbu)} } }]"
}
utl::info FLW 996 "$stacks supply via stacks and $patches Metal5 patches left out of [llength $channels] channels, $thinned kept on every ${stride}th strap, $kept kept on rails that stay inside"
