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
# specification's port skew (clk registers at ports within 0.5 ns of their
# mean, Celandine LSU: specification, Clock plan) bounds the window: a
# port register is bounded by the lower of the register mean and the port
# registers' mean (flow/port_registers.tcl). The hold step after this sees
# the later clocks.
#
# On the global route's estimate, 0.6 ns or so more pessimistic than the
# extraction, the same rule padded 465 of 578 failing registers with 1,028
# cells on run main24's global route, 569 of them as far as the window
# allowed, and its worst path moved from -2.75 to -2.46 ns only: the
# rule therefore runs on the extracted route alone.

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

# Each register's bound on its clock arrival: the window above the register
# mean, and for a port register above the lower of the register mean and
# the port registers' mean. Returns the bounds (by db instance name), the
# names of the port registers, the mean and the port registers' mean.
proc useful_skew_bounds {arrivals window} {
  lassign [balance_summary $arrivals] mean
  set ports [port_register_names]
  set port_sum 0.0
  set port_count 0
  set bounds [dict create]
  dict for {name arrival} $arrivals {
    if {[dict exists $ports [string map {\\ {}} $name]]} {
      set port_sum [expr {$port_sum + $arrival}]
      incr port_count
      dict set bounds $name port
    } else {
      dict set bounds $name [expr {$mean + $window}]
    }
  }
  set port_mean [expr {$port_count ? $port_sum / $port_count : $mean}]
  dict for {name bound} $bounds {
    if {$bound eq "port"} { dict set bounds $name [expr {min($mean, $port_mean) + $window}] }
  }
  return [list $bounds $ports $mean $port_mean]
}

# Hold slack at a register's data input D, the worst over the session's
# corners; 1e9 where the register has no D or no hold path to it
proc useful_skew_hold {name} {
  set pin [sta::find_pin $name/D]
  if {$pin eq "NULL" || $pin eq ""} { return 1e9 }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

proc useful_skew {window margin hold_margin} {
  set block [ord::get_db_block]
  set arrivals [balance_arrivals]
  lassign [useful_skew_bounds $arrivals $window] bounds ports mean port_mean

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

  # Hold slack at each such register's data input before its pad: a later
  # clock takes it away, and the hold step cannot give it back where the
  # input has no setup slack left for a delay cell (flow/hold_loads.tcl),
  # as at the registers that miss setup. A pad therefore leaves at least
  # the hold margin, or, where the input is already under it, no less than
  # before.
  set holds [dict create]
  dict for {name need} $needs { dict set holds $name [useful_skew_hold $name] }

  # Pads, grouped by clock net and by tenth of a nanosecond
  set groups [dict create]
  set capped_window 0
  set capped_out 0
  dict for {name need} $needs {
    set room [expr {[dict get $bounds $name] - [dict get $arrivals $name]}]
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

  # The cells' delays run over the values that balance_pad_pins takes for
  # them (three sg13g2_buf_4 gave 0.42 ns for a pad of about 0.25 ns in run
  # main29, and the port register u_data_array.row_q[4] came out 0.507 ns
  # above the port registers' mean on the flow's next extraction, 0.625 ns
  # in sign-off). Each group is therefore timed after its cells go in, and
  # while a register of it lies more than 0.02 ns beyond its bound, or its
  # data input's hold slack lies under the hold margin and under its slack
  # before the pad, the group's last cell comes out again.
  set count 0
  set padded 0
  set trimmed 0
  set trimmed_hold 0
  dict for {key members} $groups {
    set pad [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set iterms [lmap member $members { lindex $member 0 }]
    set before [useful_skew_pads]
    balance_pad_pins $iterms $pad count
    set cells [lsort -command useful_skew_order [lmap name [dict keys [useful_skew_pads]] { expr {[dict exists $before $name] ? [continue] : $name} }]]
    while {[llength $cells]} {
      set over 0
      set short 0
      foreach iterm $iterms {
        set name [[$iterm getInst] getName]
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        if {[clock_pin_arrival $pin slow] > [dict get $bounds $name] + 0.02} { set over 1 }
        set hold [useful_skew_hold $name]
        if {$hold < $hold_margin && $hold < [dict get $holds $name] - 0.001} { set short 1 }
      }
      if {!$over && !$short} break
      if {!$over} { incr trimmed_hold }
      # remove_buffers with no instance that it finds removes every buffer
      if {[$block findInst [lindex $cells end]] eq "NULL"} { utl::error FLW 940 "no pad [lindex $cells end] to take out" }
      remove_buffers [lindex $cells end]
      set cells [lrange $cells 0 end-1]
      incr count -1
      incr trimmed
    }
    if {[llength $cells]} { incr padded [llength $members] }
  }
  utl::info FLW 966 [format "useful skew: %d registers miss setup, %d padded with %d cells (%d held by the window above the mean %.3f ns or the port registers' mean %.3f ns, %d by their own paths; %d cells taken out again past the bound or the hold margin, %d of them for hold alone)" \
    [dict size $needs] $padded $count $capped_window $mean $port_mean $capped_out $trimmed $trimmed_hold]
  return $count
}

# Names of the pads that the balance's procedures put in
proc useful_skew_pads {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad* [$inst getName]]} { dict set names [$inst getName] 1 }
  }
  return $names
}

# Pads in the order they went in (their names carry a rising number)
proc useful_skew_order {a b} {
  regexp {(\d+)$} $a -> na
  regexp {(\d+)$} $b -> nb
  return [expr {$na - $nb}]
}

# Pads taken back on an extracted route, where the estimate that set them
# was wrong: a port register whose clock arrives more than 0.1 ns beyond its
# bound (so still 0.1 ns inside the specification's port skew), or a
# register whose data input misses hold by the margin, loses the pad cell in
# front of its clock pin, one cell at a time, while there is one and the
# miss stays. Cells of the clock balance count as pads here too. A removed
# cell joins its two nets, and the register's pin then lies on a net whose
# wire does not reach it: the names of those nets are returned, for the
# reroute.
proc useful_skew_take_back {window hold_margin} {
  set block [ord::get_db_block]
  set arrivals [balance_arrivals]
  lassign [useful_skew_bounds $arrivals $window] bounds ports mean port_mean
  set late [dict create]
  dict for {name arrival} $arrivals {
    if {[dict exists $ports [string map {\\ {}} $name]] && $arrival > [dict get $bounds $name] + 0.1} { dict set late $name 1 }
  }
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $arrivals $name] || [sta::find_pin $name/D] ne $pin} continue
    dict set short $name 1
  }
  set nets [dict create]
  set removed 0
  set left 0
  foreach name [lsort -unique [concat [dict keys $late] [dict keys $short]]] {
    while 1 {
      set clock [[$block findInst $name] findITerm CLK]
      set driver [[$clock getNet] getFirstOutput]
      set is_pad [expr {$driver ne "NULL" && [string match clock_pad* [[$driver getInst] getName]]}]
      set over [expr {[dict exists $late $name] && [clock_pin_arrival [sta::find_pin $name/CLK] slow] > [dict get $bounds $name] + 0.1}]
      set miss [expr {[dict exists $short $name] && [useful_skew_hold $name] < $hold_margin}]
      if {!$over && !$miss} break
      if {!$is_pad} {
        incr left
        break
      }
      # remove_buffers with no instance that it finds removes every buffer
      remove_buffers [[$driver getInst] getName]
      incr removed
      dict set nets [[$clock getNet] getName] 1
    }
  }
  utl::info FLW 958 [format "pads taken back: %d port registers beyond the bound by 0.1 ns (port registers' mean %.3f ns), %d data inputs under the hold margin %.2f ns; %d cells removed, %d registers still beyond or under with no pad left" \
    [dict size $late] $port_mean [dict size $short] $hold_margin $removed $left]
  return [dict keys $nets]
}
