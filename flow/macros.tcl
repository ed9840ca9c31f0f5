# SRAM rows from the north edge, even words west and odd words east

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
lassign $::plan(site) site_width row_height

# Height above the minimum stack goes to the channels by their shares
set heights {}
foreach row $::plan(rows) {
  set master [[ord::get_db] findMaster [lindex $row 0]]
  dict set heights [lindex $row 0] [expr {[$master getHeight] / double($dbu)}]
}
set stack [plan_stack $heights]
set spare [expr {$core_ury - $core_lly - $stack}]
set shares [tcl::mathop::+ {*}[dict values $::plan(channel_share)]]

set field_x [expr {$core_llx + [plan_snap $::plan(west_band) $site_width]}]
set top $core_ury
foreach row $::plan(rows) {
  lassign $row master orient space
  set height [dict get $heights $master]
  set y [format %.3f [expr {$top - $height}]]
  # the last row stays flush with the south edge when the shares round down
  if {$row eq [lindex $::plan(rows) end]} { set y [format %.3f $core_lly] }
  set x [expr {$field_x + [plan_row_offset [lindex $row 3]]}]
  foreach stem [lrange $row 3 end] {
    set inst [plan_find_macro $block $master $stem]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 902 "$stem: [$inst getName] at $x $y $orient"
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$x + $width + $::plan(column_gap)}]
  }
  set top [expr {$y - $space}]
  set stem [lindex $row 3]
  set share [expr {[dict exists $::plan(channel_share) $stem] ? [dict get $::plan(channel_share) $stem] : 0}]
  set top [expr {$top - floor($spare * $share / $shares * 200) / 200.0}]
}

