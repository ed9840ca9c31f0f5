# Placement blockages between and beside the SRAM rows, found from the rows as placed

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc keepout {block kind x0 y0 x1 y1} {
  if {$x1 <= $x0 || $y1 <= $y0} return
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$kind eq "soft"} {
    $blockage setSoft
  } elseif {$kind ne "hard"} {
    $blockage setMaxDensity $kind
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 941 [format "%s blockage %.2f %.2f %.2f %.2f" $kind \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# For each row from the north: the column gap beside its SRAMs, then the
# back-to-back gap or channel above it, where both rows face it
set gaps [plan_row_gaps $block]
foreach row $::plan(rows) index [lsearch -all $::plan(rows) *] {
  lassign $row master orient space
  set boxes [lmap stem [lrange $row 3 end] { [plan_find_macro $block $master $stem] getBBox }]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    keepout $block hard [$left xMax] [$left yMin] [$right xMin] [$left yMax]
  }
  if {$index == 0} continue
  lassign [lindex $gaps [expr {$index - 1}]] left low right high space stem
  if {$space <= 8} {
    keepout $block hard $left $low $right $high
    continue
  }
  set open [expr {$left + round($::plan(channel_open) * ($right - $left))}]
  keepout $block [plan_channel_density $stem] $open $low $right $high
  if {[dict exists $::plan(mouths) $stem]} {
    set reach [expr {round([dict get $::plan(mouths) $stem] * $dbu)}]
    keepout $block soft [expr {$left - $reach}] $low [expr {$left + $reach}] $high
    keepout $block soft [expr {$right - $reach}] $low [expr {$right + $reach}] $high
  }
}

# The space east of rows narrower than the field reaches no channel but the
# one beside those rows, so it takes the channels' partial blockage too.
foreach space [plan_narrow_spaces $block] {
  keepout $block $::plan(channel_density) {*}$space
}
