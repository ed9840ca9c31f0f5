# Floorplan rules, shared by the outline, macro, pin and check scripts

set ::plan(utilization) 0.47
set ::plan(narrow_utilization) 0.54
set ::plan(min_core_height) 1150.0
set ::plan(tall_ratio) 1.6
set ::plan(ratio_range) {1.5 1.7}
set ::plan(min_east_band) 40.0
set ::plan(margin) {10.08 11.34}
set ::plan(site) {0.48 3.78}
# The west band takes width from the east band, which still keeps its
# minimum after the revision B cut (flow/outline.tcl checks both outlines).
set ::plan(west_band) 420.0
set ::plan(column_gap) 40.0
set ::plan(pin_pitch_tracks) 4.5

# Revision B (CORE_WIDTH set) has its own bands. The tag rows cover the
# column gap, so between the tag level and channels 1 and 2 only the bands
# cross the data rows. The gap is closed to the back-to-back width and the
# west band gives up 36 um, so that the east band keeps 132 um of the 198 um
# down which revision A routes the nets between channels.
set ::plan(narrow_west_band) 384.0
set ::plan(narrow_column_gap) 8.0
set ::plan(narrow) [expr {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""}]

# Placement keep-outs. Each channel, and the space east of the tag rows, takes
# a partial blockage over its whole length that leaves room for the capture
# and decode of its SRAMs. Logic that the placer put there besides joined
# two channels over an SRAM row, where no layer runs north to south (runs k1
# and k3). channel_open keeps a fraction of each channel free at its west
# end. Back-to-back gaps and the column gap beside the SRAMs take no cells.
set ::plan(channel_open) 0.0
set ::plan(channel_density) 50
set ::plan(channel_densities) {}
# Revision B holds them to 60%, since at 50% the placer raised its target
# density to 0.83 and filled the west band to 0.79 (runs rc1 and rc5).
set ::plan(narrow_channel_density) 60
# Soft blockages at both mouths of a channel (first wrapper of the row above
# it, reach in um on each side of the channel's end). The tag channel, the
# narrowest, overflowed at its mouths: on the band side of its west end and
# just inside its east end (run main6).
set ::plan(mouths) {u_tag_w01 40.0}
set ::plan(capture_distance) 50.0

# Macro rows from north to south: master, orientation, space to the next row
# (a channel, or 8 um back to back), and the wrappers from west to east
set ::plan(rows) {
  {RM_IHPSG13_1P_256x48_c2_bm_bist R0 75 u_data_w0_even u_data_w0_odd}
  {RM_IHPSG13_1P_256x48_c2_bm_bist MX 8  u_data_w1_even u_data_w1_odd}
  {RM_IHPSG13_1P_64x64_c2_bm_bist  R0 55 u_tag_w01}
  {RM_IHPSG13_1P_64x64_c2_bm_bist  MX 8  u_tag_w23}
  {RM_IHPSG13_1P_256x48_c2_bm_bist R0 75 u_data_w2_even u_data_w2_odd}
  {RM_IHPSG13_1P_256x48_c2_bm_bist MX 8  u_data_w3_even u_data_w3_odd}
  {RM_IHPSG13_1P_256x48_c2_bm_bist R0 75 u_tcm_h0_even u_tcm_h0_odd}
  {RM_IHPSG13_1P_256x48_c2_bm_bist MX 0  u_tcm_h1_even u_tcm_h1_odd}
}

# Height above the minimum stack, by channel (first wrapper of the row above
# it). The tag channel is the narrowest and carries the tag fields east to
# the background checker, and channel 2 the checker's words from both
# columns. Channels 1 and 3 did not overflow at 78.8 um (run t1).
set ::plan(channel_share) {u_tag_w01 3 u_data_w2_even 1}

# Revision B channels. Channel 2 carries more east-west wires than in
# revision A, and the rows beside it took its overflow, while channels 1 and
# 3 kept spare tracks (runs rd1 and rd3). So channel 2 takes height from
# them. It is held to 40% instead of 60%, so that the extra height brings
# tracks rather than cells. At 50% its wires still spilled over the rows
# beside it (run rd7), at 40% far fewer (run rd9).
set ::plan(narrow_channels) {u_data_w0_even 69 u_tcm_h0_even 63}
set ::plan(narrow_channel_share) {u_tag_w01 2 u_data_w2_even 3}
set ::plan(narrow_channel_densities) {u_data_w2_even 40}
set ::plan(narrow_mouths) {u_tag_w01 40.0 u_data_w2_even 40.0}

# Rows placed east of the field's west edge, by first wrapper (um). The
# west band is full at the tag level in revision B (run rd6), and the
# space east of the tags has tracks to spare, so the tag rows move east
# and the band is 432 um wide beside them.
set ::plan(row_offsets) {}
set ::plan(narrow_row_offsets) {u_tag_w01 48.0 u_tag_w23 48.0}

if {$::plan(narrow)} {
  set ::plan(west_band) $::plan(narrow_west_band)
  set ::plan(column_gap) $::plan(narrow_column_gap)
  set ::plan(channel_density) $::plan(narrow_channel_density)
  set ::plan(channel_densities) $::plan(narrow_channel_densities)
  set ::plan(channel_share) $::plan(narrow_channel_share)
  set ::plan(mouths) $::plan(narrow_mouths)
  set ::plan(row_offsets) $::plan(narrow_row_offsets)
  set ::plan(rows) [lmap row $::plan(rows) {
    set stem [lindex $row 3]
    if {[dict exists $::plan(narrow_channels) $stem]} { lset row 2 [dict get $::plan(narrow_channels) $stem] }
    set row
  }]
}

# West edge of a row (first wrapper) east of the field's west edge, in um
proc plan_row_offset {stem} {
  return [expr {[dict exists $::plan(row_offsets) $stem] ? [dict get $::plan(row_offsets) $stem] : 0}]
}

# Partial blockage of a channel (first wrapper of the row above it) in percent
proc plan_channel_density {stem} {
  if {[dict exists $::plan(channel_densities) $stem]} { return [dict get $::plan(channel_densities) $stem] }
  return $::plan(channel_density)
}

proc plan_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc plan_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Macro stack height at the minimum channel widths
proc plan_stack {heights} {
  set total 0.0
  foreach row $::plan(rows) {
    lassign $row master orient space
    set total [expr {$total + [dict get $heights $master] + $space}]
  }
  return $total
}

# Port bits of an order file, buses expanded from the first index given
proc plan_read_order {file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> base first last]} {
      set step [expr {$first >= $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
    } else {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# The one SRAM of a master whose path holds the wrapper's name
proc plan_find_macro {block master stem} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${stem}(\[./\]|$)" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $stem, found [llength $found]"
  }
  return [lindex $found 0]
}

# Space between each row and the one above it, over the span that both
# rows cover, as {x0 y0 x1 y1 space stem}: space is the planned distance
# (a channel, or the back-to-back gap) and stem the first wrapper of the
# row above
proc plan_row_gaps {block} {
  set gaps {}
  set above {}
  foreach row $::plan(rows) {
    lassign $row master orient space
    set boxes [lmap stem [lrange $row 3 end] { [plan_find_macro $block $master $stem] getBBox }]
    set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set low [[lindex $boxes 0] yMin]
    set high [[lindex $boxes 0] yMax]
    if {$above ne ""} {
      lassign $above above_space above_west above_east above_low above_stem
      lappend gaps [list [expr {max($west, $above_west)}] $high [expr {min($east, $above_east)}] $above_low $above_space $above_stem]
    }
    set above [list $space $west $east $low [lindex $row 3]]
  }
  return $gaps
}

# Space east of rows narrower than the field, between the full rows above and
# below them, as boxes {x0 y0 x1 y1}. Rows whose macros are missing are skipped.
proc plan_narrow_spaces {block} {
  set field_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set field_east [expr {max($field_east, [[$inst getBBox] xMax])}] }
  }
  set spaces {}
  set pocket 0
  foreach row $::plan(rows) {
    lassign $row master orient space
    if {[catch {lmap stem [lrange $row 3 end] { [plan_find_macro $block $master $stem] getBBox }} boxes]} continue
    set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    if {$east < $field_east} {
      set pocket [expr {max($pocket, $east)}]
      continue
    }
    if {$pocket} {
      lappend spaces [list $pocket [[lindex $boxes 0] yMax] $field_east $full_low]
      set pocket 0
    }
    set full_low [[lindex $boxes 0] yMin]
  }
  return $spaces
}

# Scan chains: the clock port of each chain by index, and the synchronizer
# first stages that must not drive scan_out
set ::plan(chain_clocks) {clk clk clk clk clk clk clk pclk}
set ::plan(first_stage) {*.stage1[$\[]*}

# Clock port that reaches a clock pin through clock gates and buffers, or
# an empty string for any other path
proc plan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}
