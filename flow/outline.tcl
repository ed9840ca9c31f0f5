# Die and core outline from the macro stack and the cell area, as "die X0 Y0 X1 Y1 core X0 Y0 X1 Y1"

source [file join [file dirname [info script]] plan.tcl]

set lef_dir [lindex $argv 0]
set sizes {}
foreach row $::plan(rows) {
  set master [lindex $row 0]
  set lef [open [file join $lef_dir $master.lef]]
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [read $lef] -> width height
  close $lef
  dict set sizes $master [list $width $height]
}
set heights [dict map {master size} $sizes { lindex $size 1 }]
set stack [plan_stack $heights]
lassign $::plan(site) site_width row_height

proc field_width {sizes gap} {
  set field 0.0
  foreach row $::plan(rows) {
    set width [expr {[llength [lrange $row 3 end]] * [lindex [dict get $sizes [lindex $row 0]] 0]}]
    if {[llength [lrange $row 3 end]] > 1} { set width [expr {$width + $gap}] }
    set field [expr {max($field, $width)}]
  }
  return $field
}

set macro_area 0.0
foreach row $::plan(rows) {
  lassign [dict get $sizes [lindex $row 0]] width height
  set macro_area [expr {$macro_area + [llength [lrange $row 3 end]] * $width * $height}]
}

# Height from the stack, or 1.6:1 once the area makes that taller
set core_area [expr {$macro_area + $env(CELL_AREA_UM2) / $::plan(utilization)}]
set height [expr {max($::plan(min_core_height), $stack, sqrt($core_area / $::plan(tall_ratio)))}]
set height [plan_snap_up $height $row_height]

if {[info exists env(CORE_WIDTH)] && $env(CORE_WIDTH) ne ""} {
  set width [plan_snap $env(CORE_WIDTH) $site_width]
} else {
  set width [plan_snap_up [expr {$core_area / $height}] $site_width]
  lassign $::plan(ratio_range) low high
  set ratio [expr {$width / $height}]
  if {$ratio < $low || $ratio > $high} {
    puts stderr "outline: core [format "%.2f x %.2f" $width $height] um has a ratio of [format %.3f $ratio], outside $low to $high"
    exit 1
  }
}

# The east band must keep its minimum in revision B too, whose width brings
# the same cells to the narrow utilization, with its own bands
set narrow_width [plan_snap_up [expr {($macro_area + $env(CELL_AREA_UM2) / $::plan(narrow_utilization)) / $height}] $site_width]
foreach {revision core_width west_band gap} [list \
    "" $width $::plan(west_band) $::plan(column_gap) \
    "revision B " [expr {min($width, $narrow_width)}] $::plan(narrow_west_band) $::plan(narrow_column_gap)] {
  set east_band [expr {$core_width - [plan_snap $west_band $site_width] - [field_width $sizes $gap]}]
  if {$east_band < $::plan(min_east_band)} {
    puts stderr "outline: ${revision}east band of [format %.2f $east_band] um, under $::plan(min_east_band) um"
    exit 1
  }
}

lassign $::plan(margin) margin_x margin_y
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]
puts [format "die 0 0 %.2f %.2f core %.2f %.2f %.2f %.2f" $die_x $die_y \
  $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
