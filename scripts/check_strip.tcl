# Empty strip and kept pins of a revision B database (STRIP_ODB, CORE_WIDTH, STRIP_REFERENCE_ODB, STRIP_EDIT)

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl

source [file join [file dirname [info script]] check_lib.tcl]

proc finish {} { check_finish "STRIP CHECK" }

# flow settings
set settings {}
set channel [open $root/flow/config.mk]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $channel

# Both outlines come from the flow's own outline script, so the strip is
# exactly what the narrower width takes off
proc outline {core_width} {
  set ::env(CELL_AREA_UM2) [dict get $::settings CELL_AREA_UM2]
  set ::env(CORE_WIDTH) $core_width
  set words [exec tclsh $::root/flow/outline.tcl $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef]
  return [list [lrange $words 1 4] [lrange $words 6 9]]
}
set width_b [expr {[info exists env(CORE_WIDTH)] ? $env(CORE_WIDTH) : ""}]
if {$width_b eq ""} {
  check outline 0 "no revision B core width given (CORE_WIDTH)"
  finish
}
if {[catch {outline ""} outline_a] || [catch {outline $width_b} outline_b]} {
  check outline 0 "outline script failed: [expr {[info exists outline_b] ? $outline_b : $outline_a}]"
  finish
}
lassign $outline_a die_a core_a
lassign $outline_b die_b core_b
set edge [lindex $die_b 2]
puts [format "strip from x = %.2f to %.2f um, over the full height of %.2f um" $edge [lindex $die_a 2] [lindex $die_a 3]]
if {[lindex $die_a 2] - $edge <= 0} {
  check outline 0 "revision B at $width_b um is no narrower than revision A"
  finish
}

if {![info exists env(STRIP_ODB)] || ![file readable $env(STRIP_ODB)]} {
  check database 0 "no database at [expr {[info exists env(STRIP_ODB)] ? $env(STRIP_ODB) : {(STRIP_ODB unset)}}]"
  finish
}
read_db $env(STRIP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }
set edge_dbu [dbu $edge]
if {[info exists env(STRIP_EDIT)] && $env(STRIP_EDIT) ne ""} {
  source $env(STRIP_EDIT)
}

# A box is in the strip when any of its area lies east of revision B's edge
proc in_strip {x0 x1} {
  return [expr {max($x0, $x1) > $::edge_dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_found [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.2f [microns $value] }]
set core_found [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.2f [microns $value] }]
set die_planned [lmap value $die_b { format %.2f $value }]
set core_planned [lmap value $core_b { format %.2f $value }]
check outline [expr {$die_found eq $die_planned && $core_found eq $core_planned}] \
  "die $die_found, core $core_found, planned die $die_planned, core $core_planned"
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_strip [$box xMin] [$box xMax]]} { incr rows }
}
check rows [expr {$rows == 0}] "$rows placement rows reach into the strip"

# cells and macros, with the flow's halo around each macro
set halo [dbu [dict get $settings MACRO_HALO_UM]]
set cells {}
set macros {}
set halos {}
set placed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  incr placed
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    if {[in_strip [$box xMin] [$box xMax]]} { lappend macros [$inst getName] }
    if {[in_strip [$box xMin] [expr {[$box xMax] + $halo}]]} { lappend halos [$inst getName] }
  } elseif {[in_strip [$box xMin] [$box xMax]]} {
    lappend cells [$inst getName]
  }
}
check cells [expr {$placed > 0 && ![llength $cells]}] "[llength $cells] of $placed placed cells in the strip [lrange $cells 0 4]"
check macros [expr {![llength $macros]}] "[llength $macros] SRAMs in the strip [lrange $macros 0 4]"
check halos [expr {![llength $halos]}] \
  "[llength $halos] SRAM halos of [dict get $settings MACRO_HALO_UM] um in the strip [lrange $halos 0 4]"

# placement and routing blockages
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  expr {[in_strip [$box xMin] [$box xMax]] ? $box : [continue]}
}]
check blockages [expr {![llength $blockages]}] \
  "[llength $blockages] of [llength [$block getBlockages]] placement blockages in the strip"
set obstructions [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[in_strip [$box xMin] [$box xMax]] ? $box : [continue]}
}]
check obstructions [expr {![llength $obstructions]}] \
  "[llength $obstructions] of [llength [$block getObstructions]] routing blockages in the strip"

# Signal wires are decoded point by point. A point counts with half its
# layer's width, a via with its own extent, and a patch with 1 um, which is
# more than any patch the router writes.
set decoder [odb::dbWireDecoder]
set routed 0
set wire_nets {}
set via_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  set reach 0
  set x 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set reach [expr {[[$decoder getLayer] getWidth] / 2}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set x [lindex [$decoder getPoint] 0]
      if {$x + $reach > $edge_dbu} { dict set wire_nets [$net getName] 1 }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$x + [[$via getBBox] xMax] > $edge_dbu} { dict set via_nets [$net getName] 1 }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$x + [dbu 1.0] > $edge_dbu} { dict set wire_nets [$net getName] 1 }
    }
  }
}
# A database without routed nets cannot show that the strip is free of them
if {$routed == 0} {
  check wires 0 "no routed signal net in the database, so its wires cannot be judged"
} else {
  check wires [expr {![dict size $wire_nets]}] \
    "[dict size $wire_nets] of $routed routed signal nets with wires in the strip [lrange [dict keys $wire_nets] 0 4]"
  check vias [expr {![dict size $via_nets]}] \
    "[dict size $via_nets] of $routed routed signal nets with vias in the strip [lrange [dict keys $via_nets] 0 4]"
}

# supply wires and vias
set supply_wires 0
set supply_vias 0
set supply_total 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_total
      if {![in_strip [$box xMin] [$box xMax]]} continue
      if {[$box isVia]} { incr supply_vias } else { incr supply_wires }
    }
  }
}
check supply [expr {$supply_total > 0 && $supply_wires == 0}] "$supply_wires of $supply_total supply shapes are wires in the strip"
check supply [expr {$supply_total > 0 && $supply_vias == 0}] "$supply_vias of $supply_total supply shapes are vias in the strip"

# metal fill
set fills [lmap fill [$block getFills] {
  set box [$fill getRect]
  expr {[in_strip [$box xMin] [$box xMax]] ? $box : [continue]}
}]
check fill [expr {![llength $fills]}] "[llength $fills] of [llength [$block getFills]] fill shapes in the strip"

# pin shapes, signal and supply
set strip_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_strip [$box xMin] [$box xMax]]} { dict set strip_pins [$bterm getName] 1 }
    }
  }
}
check pins [expr {![dict size $strip_pins]}] "[dict size $strip_pins] pins with shapes in the strip [lrange [dict keys $strip_pins] 0 4]"

# Pin shapes of this database, then those of revision A: from its own
# database when one is given, otherwise from the pin script run again on
# revision A's outline
proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set boxes [lmap bpin [$bterm getBPins] {
      lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]
    dict set shapes [$bterm getName] [lsort [concat {*}$boxes]]
  }
  return $shapes
}
set shapes_b [pin_shapes $block]
if {[info exists env(STRIP_REFERENCE_ODB)] && $env(STRIP_REFERENCE_ODB) ne ""} {
  if {![file readable $env(STRIP_REFERENCE_ODB)]} {
    check reference 0 "no revision A database at $env(STRIP_REFERENCE_ODB)"
    finish
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $env(STRIP_REFERENCE_ODB)
  set reference_block [[$reference_db getChip] getBlock]
  set source "revision A's database"
  set reference_die [$reference_block getDieArea]
  set die_a_found [lmap value [list [$reference_die xMin] [$reference_die yMin] [$reference_die xMax] [$reference_die yMax]] {
    format %.2f [microns $value]
  }]
  check reference [expr {$die_a_found eq [lmap value $die_a { format %.2f $value }]}] \
    "revision A die $die_a_found, planned [lmap value $die_a { format %.2f $value }]"
} else {
  # The supply ports came with the grid, after the pin script, so they are
  # removed from this copy in memory first, and so is any port that the pin
  # script would stop on
  set ordered [concat {*}[lmap side {west east north} { plan_read_order $root/flow/pins/$side.order }]]
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      odb::dbBTerm_destroy $bterm
    } elseif {[$bterm getName] ni $ordered} {
      lappend stray [$bterm getName]
      odb::dbBTerm_destroy $bterm
    }
  }
  check ports [expr {![llength $stray]}] "[llength $stray] signal ports in no pin order file [lrange $stray 0 4]"
  $block setDieArea [odb::new_Rect [dbu [lindex $die_a 0]] [dbu [lindex $die_a 1]] [dbu [lindex $die_a 2]] [dbu [lindex $die_a 3]]]
  $block setCoreArea [odb::new_Rect [dbu [lindex $core_a 0]] [dbu [lindex $core_a 1]] [dbu [lindex $core_a 2]] [dbu [lindex $core_a 3]]]
  source $root/flow/pins.tcl
  set reference_block $block
  set source "the pin script on revision A's outline"
}
set shapes_a [pin_shapes $reference_block]

# west and north pins exactly where revision A has them
foreach side {west north} {
  set names [plan_read_order $root/flow/pins/$side.order]
  set moved {}
  foreach name $names {
    if {![dict exists $shapes_b $name] || ![dict exists $shapes_a $name] ||
        [dict get $shapes_b $name] ne [dict get $shapes_a $name] || ![llength [dict get $shapes_b $name]]} {
      lappend moved $name
    }
  }
  check $side [expr {[llength $names] && ![llength $moved]}] \
    "[expr {[llength $names] - [llength $moved]}] of [llength $names] $side pins where $source puts them [lrange $moved 0 4]"
}

# east pins on revision B's edge, at revision A's heights, so in its order
set names [plan_read_order $root/flow/pins/east.order]
set wrong {}
set previous {}
foreach name $names {
  if {![dict exists $shapes_b $name] || ![dict exists $shapes_a $name] || ![llength [dict get $shapes_b $name]]} {
    lappend wrong "$name missing"
    continue
  }
  lassign [lindex [dict get $shapes_b $name] 0] layer x0 y0 x1 y1
  lassign [lindex [dict get $shapes_a $name] 0] layer_a x0_a y0_a x1_a y1_a
  if {$x1 != $edge_dbu} { lappend wrong "$name at x = [microns $x1]" }
  if {$layer ne $layer_a || $y0 != $y0_a || $y1 != $y1_a} { lappend wrong "$name at y = [microns $y0] on $layer" }
  if {$previous ne "" && $y0 >= $previous} { lappend wrong "$name out of order" }
  set previous $y0
}
check east [expr {[llength $names] && ![llength $wrong]}] \
  [format "%d east pins on the edge at x = %.2f um in the order and at the heights of %s %s" \
    [llength $names] $edge $source [lrange $wrong 0 4]]

finish
