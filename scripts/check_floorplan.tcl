# Floorplan and scan targets on a placed lsu database (PLACED_ODB, FLOORPLAN_ODB, CHECK_EDIT)

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl

source [file join [file dirname [info script]] check_lib.tcl]

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# flow settings
set settings {}
set channel [open $root/flow/config.mk]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $channel
proc setting {key} {
  return [expr {[dict exists $::settings $key] ? [dict get $::settings $key] : ""}]
}

check layers [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] in the flow settings"
check scan [string match *scan.tcl [setting POST_FLOORPLAN_TCL]] \
  "scan replacement hook [setting POST_FLOORPLAN_TCL]"

# utilization of the netlist with scan flops, before repair and the tree,
# read from the floorplan's own database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set core_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : [setting CORE_WIDTH]}]
set target [expr {100 * ($core_width eq "" ? $::plan(utilization) : $::plan(narrow_utilization))}]
check utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.1f%% of the core less the SRAMs (%.0f um2 of cells), target %.0f%% within 1 point" \
    $utilization $cell_area $target]

# placed database, spoiled first by CHECK_EDIT for the bad-input case
read_db $::env(PLACED_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [microns $block [$core xMin]]
set core_lly [microns $block [$core yMin]]
set core_ury [microns $block [$core yMax]]
set die_width [microns $block [$die dx]]
set height [microns $block [$core dy]]
set width [microns $block [$core dx]]
set ratio [expr {$width / $height}]
lassign $::plan(ratio_range) low high
set tolerance 0.01
# Revision B sets the width, and only the height rule then applies
if {$core_width eq ""} {
  check outline [expr {$height >= $::plan(min_core_height) && $ratio >= $low && $ratio <= $high}] \
    [format "core %.2f x %.2f um, ratio %.3f" $width $height $ratio]
} else {
  set set_width [plan_snap $core_width [lindex $::plan(site) 0]]
  check outline [expr {$height >= $::plan(min_core_height) && abs($width - $set_width) <= $tolerance}] \
    [format "core %.2f x %.2f um, set width %.2f um, ratio %.3f" $width $height $set_width $ratio]
}

# macro rows, orientation and spacing
set field_x [expr {$core_llx + [plan_snap $::plan(west_band) [lindex $::plan(site) 0]]}]
set previous_bottom $core_ury
set previous_space {}
set halo [setting MACRO_HALO_UM]
set macro_boxes {}
set row_index 0
foreach row $::plan(rows) {
  lassign $row master orient space
  set x [expr {$field_x + [plan_row_offset [lindex $row 3]]}]
  set row_top {}
  foreach stem [lrange $row 3 end] {
    if {[catch {plan_find_macro $block $master $stem} inst]} {
      check macros 0 $inst
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macro_boxes $box
    check macros [expr {[$inst getOrient] eq $orient}] "$stem is [$inst getOrient], planned $orient"
    check macros [expr {abs([microns $block [$box xMin]] - $x) <= $tolerance}] \
      [format "%s starts at x = %.2f um, planned %.2f" $stem [microns $block [$box xMin]] $x]
    set top [microns $block [$box yMax]]
    if {$row_top eq ""} { set row_top $top }
    check macros [expr {abs($top - $row_top) <= $tolerance}] "$stem lines up with its row"
    set x [expr {[microns $block [$box xMax]] + $::plan(column_gap)}]
    set bottom [microns $block [$box yMin]]
  }
  if {$row_top eq ""} continue
  set gap [expr {$previous_bottom - $row_top}]
  if {$row_index == 0} {
    check macros [expr {abs($gap) <= $tolerance}] [format "first row flush with the north edge (%.2f um)" $gap]
  } elseif {$previous_space == 8} {
    check macros [expr {abs($gap - 8) <= $tolerance}] [format "row %d back to back at %.2f um" $row_index $gap]
  } else {
    check macros [expr {$gap >= $previous_space - $tolerance}] \
      [format "channel above row %d is %.2f um, at least %d" $row_index $gap $previous_space]
  }
  set previous_bottom $bottom
  set previous_space $space
  incr row_index
}
check macros [expr {abs($previous_bottom - $core_lly) <= $tolerance}] \
  [format "last row flush with the south edge (%.2f um)" [expr {$previous_bottom - $core_lly}]]
set field_east [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box xMax }]]
set east_band [microns $block [expr {[$core xMax] - $field_east}]]
set data_width [microns $block [[[ord::get_db] findMaster [lindex $::plan(rows) 0 0]] getWidth]]
set planned_east [expr {$width - ($field_x - $core_llx) - 2 * $data_width - $::plan(column_gap)}]
check macros [expr {abs($east_band - $planned_east) <= $tolerance && $east_band >= $::plan(min_east_band)}] \
  [format "west band %.2f um, column gap %.2f um, east band %.2f um, planned %.2f um and at least %.0f um" \
    [expr {$field_x - $core_llx}] $::plan(column_gap) $east_band $planned_east $::plan(min_east_band)]

# keep-outs: no cell within a halo, no row under one
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach box $macro_boxes {
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    if {[$cell xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$cell yMax]} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] lies within $halo um of an SRAM" }
    }
  }
}
check keepouts [expr {$intruders == 0}] "$intruders cells within the $halo um SRAM halos"
set covered 0
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach box $macro_boxes {
    if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      incr covered
    }
  }
}
check keepouts [expr {$covered == 0}] "$covered rows under an SRAM"

# blockages: a hard one over every back-to-back gap and column gap beside the
# SRAMs with no cell in it, a partial one over each channel's eastern part
set hard {}
set partial {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend soft $edges }
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    lappend partial [list {*}$edges [$blockage getMaxDensity]]
  } else {
    lappend hard $edges
  }
}
proc covered_by {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left <= $x0 && $bottom <= $y0 && $right >= $x1 && $top >= $y1} { return 1 }
  }
  return 0
}
set missing {}
set above {}
foreach row $::plan(rows) {
  lassign $row master orient space
  if {[catch {lmap stem [lrange $row 3 end] { [plan_find_macro $block $master $stem] getBBox }} boxes]} continue
  set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set low [[lindex $boxes 0] yMin]
  set high [[lindex $boxes 0] yMax]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {![covered_by $hard [$left xMax] $low [$right xMin] $high]} {
      lappend missing [format "column gap at y = %.2f um" [microns $block $low]]
    }
  }
  if {$above ne ""} {
    lassign $above above_space above_west above_east above_low above_stem
    set left [expr {max($west, $above_west)}]
    set right [expr {min($east, $above_east)}]
    if {$above_space <= 8} {
      if {![covered_by $hard $left $high $right $above_low]} {
        lappend missing [format "back-to-back gap at y = %.2f um" [microns $block $high]]
      }
    } else {
      set open [expr {$left + round($::plan(channel_open) * ($right - $left))}]
      set percent [plan_channel_density $above_stem]
      set density [lsearch -all -inline -exact -real -index 4 $partial $percent]
      if {![covered_by $density $open $high $right $above_low]} {
        lappend missing [format "channel at y = %.2f um without a %s%% partial blockage" [microns $block $high] $percent]
      }
    }
  }
  set above [list $space $west $east $low [lindex $row 3]]
}
# the space east of rows narrower than the field, between the full rows
set density [lsearch -all -inline -exact -real -index 4 $partial $::plan(channel_density)]
foreach space [plan_narrow_spaces $block] {
  if {![covered_by $density {*}$space]} {
    lappend missing [format "space east of the narrow rows at y = %.2f um without a %s%% partial blockage" [microns $block [lindex $space 1]] $::plan(channel_density)]
  }
}
# soft blockages at both ends of the channels named in ::plan(mouths)
if {![catch {plan_row_gaps $block} gaps]} {
  foreach gap $gaps {
    lassign $gap left low right high space stem
    if {![dict exists $::plan(mouths) $stem]} continue
    set reach [expr {round([dict get $::plan(mouths) $stem] * [$block getDbUnitsPerMicron])}]
    foreach end [list $left $right] side {west east} {
      if {![covered_by $soft [expr {$end - $reach}] $low [expr {$end + $reach}] $high]} {
        lappend missing [format "%s mouth of the channel at y = %.2f um without its soft blockage" $side [microns $block $low]]
      }
    }
  }
}
check blockages [expr {![llength $missing]}] "[llength $hard] hard, [llength $partial] partial and [llength $soft] soft blockages $missing"
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach box $hard {
    lassign $box left bottom right top
    if {[$cell xMin] < $right && $left < [$cell xMax] && [$cell yMin] < $top && $bottom < [$cell yMax]} {
      incr blocked
      if {$blocked <= 5} { puts "  [$inst getName] lies in a hard blockage" }
    }
  }
}
check blockages [expr {$blocked == 0}] "$blocked cells in hard blockages"

# capture: every flop fed straight from an SRAM output lies within reach of the pin
source $root/flow/capture_flops.tcl
set flops 0
set far {}
set worst 0.0
foreach pair [capture_flop_pins] {
  lassign $pair pin other
  incr flops
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$other getAvgXY] found flop_x flop_y
  set distance [microns $block [expr {abs($pin_x - $flop_x) + abs($pin_y - $flop_y)}]]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $::plan(capture_distance)} { lappend far [format "%s %.1f um" [[$other getInst] getName] $distance] }
}
check capture [expr {$flops > 0 && ![llength $far]}] \
  [format "%d capture flops, %.1f um from their SRAM pin at most, %d beyond %.0f um %s" $flops $worst [llength $far] $::plan(capture_distance) [lrange $far 0 2]]

# pins: sides, order, layer and pitch
set sides [dict create \
  west [plan_read_order $root/flow/pins/west.order] \
  east [plan_read_order $root/flow/pins/east.order] \
  north [plan_read_order $root/flow/pins/north.order]]
set placed {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side other
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  dict set placed [$bterm getName] [list $side $x $y [[$box getTechLayer] getName]]
}
set expected_layers {west Metal3 east Metal3 north Metal4}
dict for {side names} $sides {
  set wrong {}
  set previous {}
  set steps {}
  foreach name $names {
    if {![dict exists $placed $name]} {
      lappend wrong "$name missing"
      continue
    }
    lassign [dict get $placed $name] found x y layer
    if {$found ne $side} { lappend wrong "$name on the $found side" }
    if {$layer ne [dict get $expected_layers $side]} { lappend wrong "$name on $layer" }
    set position [expr {$side eq "north" ? $x : -$y}]
    if {$previous ne ""} {
      if {$position <= $previous} { lappend wrong "$name out of order" }
      lappend steps [expr {$position - $previous}]
    }
    set previous $position
    if {$side eq "north" && ($x >= $field_x || $x > 0.85 * $die_width)} {
      lappend wrong [format "%s at x = %.2f um, east of the west band" $name $x]
    }
  }
  check pins [expr {![llength $wrong]}] "[llength $names] $side pins in order [lrange $wrong 0 4]"
  if {$side ne "north" && [llength $steps]} {
    set mean [expr {([tcl::mathop::+ {*}$steps]) / [llength $steps]}]
    check pins [expr {$mean >= 1.8 && $mean <= 2.0 && [tcl::mathfunc::min {*}$steps] >= 1.68 - $tolerance}] \
      [format "%s pitch %.3f um on average, %.2f at least" $side $mean [tcl::mathfunc::min {*}$steps]]
  }
}
set ordered [concat {*}[dict values $sides]]
set stray {}
dict for {name where} $placed {
  if {$name ni $ordered} { lappend stray "$name ([lindex $where 0])" }
}
check pins [expr {![llength $stray]}] "[llength $stray] pins in no order file, none on the south edge [lrange $stray 0 4]"

# routing layers: no signal wire above Metal5, nothing on TopMetal2, supply pins on TopMetal1
set high {}
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $paths && [[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} { lappend high [$net getName] }
  }
}
check layers [expr {![llength $high]}] "[llength [lsort -unique $high]] signal nets above Metal5"
set top_shapes 0
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend supply_pins "[$net getName]:[[$box getTechLayer] getName]" }
    }
  }
}
check layers [expr {$top_shapes == 0}] "$top_shapes grid shapes on TopMetal2"
check layers [expr {[llength $supply_pins] && [lsort -unique [lmap pin $supply_pins { lindex [split $pin :] 1 }]] eq "TopMetal1"}] \
  "supply pins on [lsort -unique $supply_pins]"

# Metal5 stripes take at most a sixth of the tracks over each SRAM
set metal5 [$tech findLayer Metal5]
set pitch [microns $block [$metal5 getPitch]]
set spacing [microns $block [$metal5 getSpacing]]
set wire_width [microns $block [$metal5 getWidth]]
set worst 0.0
foreach box $macro_boxes {
  set bottom [microns $block [$box yMin]]
  set top [microns $block [$box yMax]]
  set tracks [expr {int(floor(($top - $bottom) / $pitch))}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
        set low [expr {[microns $block [$shape yMin]] - $spacing - $wire_width / 2}]
        set high [expr {[microns $block [$shape yMax]] + $spacing + $wire_width / 2}]
        for {set track [expr {int(ceil($low / $pitch))}]} {$track * $pitch < $high} {incr track} {
          if {$track * $pitch > $bottom && $track * $pitch < $top} { dict set blocked $track 1 }
        }
      }
    }
  }
  set worst [expr {max($worst, [dict size $blocked] / double($tracks))}]
}
check grid [expr {$worst > 0 && $worst <= 1.0 / 6}] [format "Metal5 stripes block %.1f%% of the tracks over the worst SRAM" [expr {100 * $worst}]]

# scan replacement: every flop a scan flop, every clock gate with a test enable
set plain {}
set scan 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan }
  if {[string match sg13g2_df* $master]} { lappend plain [$inst getName] }
  if {[string match sg13g2_*lgcp* $master]} { lappend gates $master }
}
check scan [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 4]"
check scan [expr {[llength $gates] && [lsort -unique $gates] eq "sg13g2_slgcp_1"}] \
  "[llength $gates] clock gates of [lsort -unique $gates]"

# scan chains: each from its scan_in to its scan_out, through buffers only,
# on one clock, balanced, and never beginning or ending on a synchronizer's
# first stage
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend loads {*}[scan_loads $output] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads $bterm }
  }
  return $loads
}
set on_chain {}
set lengths {}
set index -1
foreach clock $::plan(chain_clocks) {
  incr index
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last {}
  set wrong {}
  while 1 {
    set loads [scan_loads $net]
    set ports [lsearch -all -inline -glob $loads *dbBTerm]
    set pins [lsearch -all -inline -glob $loads *dbITerm]
    if {[llength $ports] + [llength $pins] != 1} {
      lappend wrong "[llength $pins] scan inputs and [llength $ports] ports follow flop $length"
      break
    }
    if {[llength $ports]} {
      set end [[lindex $ports 0] getName]
      if {$end ne "scan_out\[$index\]"} { lappend wrong "ends on $end" }
      break
    }
    set inst [[lindex $pins 0] getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend wrong "reaches [$inst getName] of chain [dict get $on_chain [$inst getName]] again"
      break
    }
    dict set on_chain [$inst getName] $index
    if {$length == 0 && [string match $::plan(first_stage) [$inst getName]]} {
      lappend wrong "begins on the synchronizer first stage [$inst getName]"
    }
    set flop_clock [plan_clock_port [$inst findITerm CLK]]
    if {$flop_clock ne $clock} { lappend wrong "[$inst getName] on '$flop_clock'" }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend wrong "$last drives no net"
      break
    }
  }
  if {$last ne "" && [string match $::plan(first_stage) $last]} {
    lappend wrong "ends on the synchronizer first stage $last"
  }
  check chains [expr {$length > 0 && ![llength $wrong]}] \
    "chain $index on $clock, $length flops from scan_in\[$index\] [lrange $wrong 0 2]"
  dict lappend lengths $clock $length
}
set missing {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
check chains [expr {![llength $missing]}] "[dict size $on_chain] flops on chains, [llength $missing] on none [lrange $missing 0 2]"
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check chains [expr {$spread <= 1}] "$clock chains of $counts flops, a spread of $spread"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [lsort -unique $failures]"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
