# Useful skew within the port-skew bound, in the repair round on the route
#
# The paths that still miss setup after the route end mostly on registers
# that the balanced tree clocks early: on run main22's extracted route, 117
# of the 159 failing endpoints (m_req_addr into the SRAM input registers
# u_tcm.row_q and u_data_array.row_q, SRAM reads into u_pipe.rsp_data) met
# setup if their register's clock came later by no more than its distance
# below the register mean plus 0.45 ns, with the paths from the register
# keeping at least 0.1 ns. Such a register gets delay cells at its clock
# pin (flow/clock_balance.tcl, balance_pad_pins): by its setup miss, at
# most up to the window above the mean, and at most the slack of its own
# paths less the margin. Registers on one clock net whose pads lie within
# the same 0.1 ns share their cells, by the least pad among them. The
# specification's port skew (clk registers within 0.5 ns of their mean,
# Celandine LSU: specification, Clock plan) bounds the window, and the
# hold step after this sees the later clocks.
#
# On the global route's estimate, 0.6 ns or so more pessimistic than the
# extraction, the same rule padded 465 of 578 failing registers with 1,028
# cells on run main24's global route, 569 of them as far as the window
# allowed, and its worst path moved from -2.75 to -2.46 ns only: the
# rule therefore runs on the extracted route alone.

source [file join [file dirname [info script]] clock_balance.tcl]

proc useful_skew {window margin} {
  set block [ord::get_db_block]
  set arrivals [balance_arrivals]
  lassign [balance_summary $arrivals] mean

  # Setup misses by register, before any cell goes in
  set needs [dict create]
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set ends [lmap path $paths { list [get_property $path endpoint] [get_property $path slack] }]
  foreach end $ends {
    lassign $end pin slack
    if {[$pin is_top_level_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $arrivals $name]} continue
    set need [expr {-$slack}]
    if {![dict exists $needs $name] || [dict get $needs $name] < $need} { dict set needs $name $need }
  }

  # Pads, grouped by clock net and by tenth of a nanosecond
  set groups [dict create]
  set capped_window 0
  set capped_out 0
  dict for {name need} $needs {
    set room [expr {$mean + $window - [dict get $arrivals $name]}]
    set out_paths [find_timing_paths -path_delay max -from [sta::find_pin $name/CLK] -group_path_count 1 -endpoint_path_count 1]
    set out 1e9
    if {[llength $out_paths]} { set out [get_property [lindex $out_paths 0] slack] }
    set pad [expr {min($need, $room, $out - $margin)}]
    if {$pad == $room} { incr capped_window }
    if {$pad == $out - $margin} { incr capped_out }
    set iterm [[$block findInst $name] findITerm CLK]
    set key [list [[$iterm getNet] getName] [expr {int(floor($pad / 0.1))}]]
    dict lappend groups $key [list $iterm $pad]
  }

  set count 0
  set padded 0
  dict for {key members} $groups {
    set pad [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set before $count
    balance_pad_pins [lmap member $members { lindex $member 0 }] $pad count
    if {$count > $before} { incr padded [llength $members] }
  }
  utl::info FLW 966 [format "useful skew: %d registers miss setup, %d padded with %d cells (%d held by the window above the mean %.3f ns, %d by their own paths)" \
    [dict size $needs] $padded $count $capped_window $mean $capped_out]
  return $count
}
