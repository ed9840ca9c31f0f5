# Placement blockages between and beside the SRAM rows, found from the rows as placed

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc keepout {block kind x0 y0 x1 y1} {
  if {$x1 <= $x0 || $y1 <= $y0} return
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$kind ne "hard"} { $blockage setMaxDensity $kind }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 941 [format "%s blockage %.2f %.2f %.2f %.2f" $kind \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set above {}
foreach row $::plan(rows) {
  lassign $row master orient space
  set boxes [lmap stem [lrange $row 3 end] { [plan_find_macro $block $master $stem] getBBox }]
  set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set low [[lindex $boxes 0] yMin]
  set high [[lindex $boxes 0] yMax]

  # column gap beside the SRAMs
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    keepout $block hard [$left xMax] $low [$right xMin] $high
  }

  # back-to-back gap or channel above this row, where both rows face it
  if {$above ne ""} {
    lassign $above above_space above_west above_east above_low
    set left [expr {max($west, $above_west)}]
    set right [expr {min($east, $above_east)}]
    if {$above_space <= 8} {
      keepout $block hard $left $high $right $above_low
    } else {
      set open [expr {$left + round($::plan(channel_open) * ($right - $left))}]
      keepout $block $::plan(channel_density) $open $high $right $above_low
    }
  }
  set above [list $space $west $east $low]
}

# The space east of rows narrower than the field reaches no channel but the
# one beside those rows, so it takes the channels' partial blockage too.
foreach space [plan_narrow_spaces $block] {
  keepout $block $::plan(channel_density) {*}$space
}
