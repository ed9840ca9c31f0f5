# Pins from the order files

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set pin_dir [file join [file dirname [info script]] pins]
set west [plan_read_order $pin_dir/west.order]
set east [plan_read_order $pin_dir/east.order]
set north [plan_read_order $pin_dir/north.order]

# every port bit in exactly one list
set ordered [concat $west $east $north]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach name $ordered {
  if {$name ni $ports} { utl::error FLW 911 "pin order names $name, which is no port" }
}
foreach name $ports {
  set count [llength [lsearch -all -exact $ordered $name]]
  if {$count != 1} { utl::error FLW 912 "port $name is in the pin order $count times" }
}

# West and east columns on Metal3, north to south, centred on the die at an
# average of 4.5 tracks (1.89 um). The east column follows the die's east
# edge, so a narrower die moves it in the same order.
set track 0.42
set step [expr {$::plan(pin_pitch_tracks)}]
foreach {side names x} [list west $west $die_llx east $east $die_urx] {
  set span [expr {([llength $names] - 1) * $step * $track}]
  set top [expr {floor(($die_lly + $die_ury + $span) / 2 / $track) * $track}]
  set index 0
  foreach name $names {
    set y [expr {$top - round($index * $step) * $track}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    incr index
  }
}

# north row on Metal4 over the west band, west to east
set x [expr {$core_llx + 60.0}]
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_ury] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + 9.6}]
}
