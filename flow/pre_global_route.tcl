# Every legalization of this stage holds the cells that have not changed
# since the one before (same master, same place), so that only new and
# resized cells move. Run main34's stage lost 3.2 ns at the legalization
# after the flow's setup repair (45,550 cells, 2.2 um each on average) and
# 4.1 ns at the one after the final slew and capacitance repair (cells
# moved up to 151 um); with cells held (run x34) the same steps lost 0.3 ns
# and gained 3.2 ns. The held cells leave the new ones fewer places, so a
# new cell can still move far: after the stage's last setup repair run x34
# moved one 177 um and fell from -1.55 to -7.08 ns (run main34: -9.51 ns).
proc ::placement_snapshot {} {
  set ::placement_snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set ::placement_snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
if {[info commands ::orfs_detailed_placement] eq ""} {
  rename ::detailed_placement ::orfs_detailed_placement
}
proc ::detailed_placement {args} {
  set block [ord::get_db_block]
  set held {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::placement_snapshot $name] &&
        [dict get $::placement_snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      lappend changed [$inst getLocation]
    }
  }
  utl::info FLW 907 "legalization with [llength $held] unchanged cells held"
  set status [catch {::orfs_detailed_placement {*}$args} message]
  # Where the held cells leave a new cell no room (DPL-0036 at run rd29's
  # hold repair, 844 delay cells at revision B's density), the held cells
  # within 10 um across and two rows up or down of a changed cell are freed
  # and the legalization runs again; if that fails too, with every cell free.
  if {$status} {
    set dbu [$block getDbUnitsPerMicron]
    set dx [expr {10 * $dbu}]
    set dy [expr {int(2 * 3.78 * $dbu)}]
    set bin [expr {20 * $dbu}]
    set bins [dict create]
    foreach location $changed {
      lassign $location x y
      dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $location
    }
    set still {}
    foreach inst $held {
      lassign [$inst getLocation] hx hy
      set bx [expr {$hx / $bin}]
      set by [expr {$hy / $bin}]
      set free 0
      foreach i {-1 0 1} {
        foreach j {-1 0 1} {
          set key "[expr {$bx + $i}],[expr {$by + $j}]"
          if {![dict exists $bins $key]} continue
          foreach location [dict get $bins $key] {
            lassign $location x y
            if {abs($hx - $x) <= $dx && abs($hy - $y) <= $dy} { set free 1; break }
          }
          if {$free} break
        }
        if {$free} break
      }
      if {$free} { $inst setPlacementStatus PLACED } else { lappend still $inst }
    }
    utl::warn FLW 914 "legalization failed ($message); again with [expr {[llength $held] - [llength $still]}] held cells near the changed ones freed"
    set held $still
    set status [catch {::orfs_detailed_placement {*}$args} message]
    if {$status} {
      foreach inst $held { $inst setPlacementStatus PLACED }
      set held {}
      utl::warn FLW 915 "legalization failed again ($message); again with every cell free"
      set status [catch {::orfs_detailed_placement {*}$args} message]
    }
  }
  foreach inst $held { $inst setPlacementStatus PLACED }
  ::placement_snapshot
  if {$status} { error $message }
}
::placement_snapshot

source [file join [file dirname [info script]] antenna_diodes.tcl]

# The repairs on the global route read the wire parasitics of
# flow/layer_rc.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

# The flow's incremental routes after repair take no arguments and stop on
# overflow. While the channels overflow, every global route of this stage
# allows congestion, so that the stage ends and its overflow is reported.
rename ::global_route ::global_route_strict
proc ::global_route {args} {
  ::global_route_strict -allow_congestion {*}$args
}

# The clock tree is balanced on a global route of its own before the
# stage's route (flow/clock_balance.tcl): subtrees whose latest register is
# 0.1 ns or more ahead of the target get delay cells, in at most three
# passes, up to the first that leaves every register within 0.5 ns of the
# mean. The
# target is the 98th percentile of the register arrivals, or 0.45 ns below
# the latest register where that is later, so that every register can end
# within 0.5 ns of the mean.
source [file join [file dirname [info script]] clock_balance.tcl]
utl::info FLW 939 "clock balance: [clock_balance 0.98 0.45 0.1 3] delay cells"

# Port delays follow the balanced tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LSU_SDC)

# With SKIP_INCREMENTAL_REPAIR = 0 (the flow's own repair in this stage;
# flow/config.mk skips it), hold misses are mended at their load pins before
# that repair,
# and runs of single-load rebuffer cells (flow/buffer_runs.tcl) that the
# repairs so far left are taken out first, on this stage's own routes
source [file join [file dirname [info script]] hold_loads.tcl]
source [file join [file dirname [info script]] buffer_runs.tcl]
rename ::repair_timing_helper ::repair_timing_flow
proc ::repair_timing_helper {args} {
  ::global_route -start_incremental
  if {[remove_buffer_runs]} {
    ::global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    ::global_route -end_incremental
  }
  hold_at_loads $::env(HOLD_SLACK_MARGIN)
  ::repair_timing_flow {*}$args -max_iterations $::env(GRT_REPAIR_ITERATIONS)
}
