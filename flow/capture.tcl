# Flops wired straight to SRAM pins that face one channel are placed by query
# beside those pins and held there through global placement: the capture flop
# of each SRAM output, so that the decode logic gathers around its SRAM, and
# the address, data and enable flops of SRAMs in one channel. Flops shared by
# SRAMs in two channels stay free. flow/release.tcl frees them again for repair
# and legalization.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::plan(capture_distance) * $dbu)}]

# Channels between neighbouring SRAM rows, by the edge that each row turns to them
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend edges [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
set edges [lsort -unique -integer -index 0 $edges]
set channels {}
foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
  dict set channels "north [lindex $lower 1]" $upper
  dict set channels "south [lindex $upper 0]" $upper
}

# Each target: flop, position and the rows allowed, from low to high
set targets {}
set seen {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} continue
    set sram_pins {}
    set others {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm } else { lappend others $iterm }
    }
    if {[llength $others] != 1} continue
    set other [lindex $others 0]
    set flop [$other getInst]
    if {[$flop findITerm CLK] eq "NULL" || [$flop isFixed]} continue
    if {[[$other getMTerm] getName] ne [expr {[$pin isOutputSignal] ? "D" : "Q"}]} continue
    set faced {}
    set places {}
    foreach iterm $sram_pins {
      set box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] found x y
      set south [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
      set key [expr {$south ? "south [$box yMin]" : "north [$box yMax]"}]
      lappend faced [expr {[dict exists $channels $key] ? [dict get $channels $key] : "edge"}]
      lappend places [list $x $y $south]
    }
    if {[llength [lsort -unique $faced]] != 1 || [lindex $faced 0] eq "edge"} continue
    lassign [lindex [lsort -integer -index 0 $places] [expr {[llength $places] / 2}]] x y south
    if {$south} {
      lappend targets [list $flop $x $y [expr {$y - $reach}] $y]
    } else {
      lappend targets [list $flop $x $y $y [expr {$y + $reach}]]
    }
  }
}

# occupied spans of each row
set ::spans {}
foreach row [$block getRows] {
  dict set ::spans $row {}
}

proc capture_fits {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} { return 0 }
  foreach span [dict get $::spans $row] {
    lassign $span low high
    if {$x < $high && $low < $x + $width} { return 0 }
  }
  return 1
}

# Nearest free site by distance along x and y, row by row
set placed 0
set worst 0
foreach target [lsort -integer -index 1 $targets] {
  lassign $target flop x y low high
  set width [[$flop getMaster] getWidth]
  set best {}
  foreach row [dict keys $::spans] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} continue
    set rise [expr {min(abs($y - [$box yMin]), abs($y - [$box yMax]))}]
    if {$best ne "" && $rise >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set start [expr {$origin_x + round(($x - $width / 2 - $origin_x) / double($site)) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found 0
      foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {![capture_fits $row $candidate $width]} continue
        set cost [expr {abs($candidate + $width / 2 - $x) + $rise}]
        if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $row $candidate $origin_y]
        }
        set found 1
        break
      }
      if {$found} break
    }
  }
  if {$best eq ""} {
    utl::warn FLW 951 "no free site within reach for [$flop getName]"
    continue
  }
  lassign $best cost row left bottom
  $flop setOrient [$row getOrient]
  $flop setLocation $left $bottom
  $flop setPlacementStatus FIRM
  dict lappend ::spans $row [list $left [expr {$left + $width}]]
  set worst [expr {max($worst, $cost)}]
  incr placed
}
utl::info FLW 952 [format "%d of %d flops placed beside their SRAM pins, %.1f um away at most" \
  $placed [llength $targets] [expr {$worst / double($dbu)}]]
