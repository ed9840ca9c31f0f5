# Repairs on the routed design, before the fill

# Signal nets named in the router's marker report
proc eco_marker_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend nets $name }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Antenna diodes on the routed design and a route of the nets that take
# them. The diodes' nets are routed globally in the global route's own
# layer range first: with the detailed router's range (Metal2 to Metal5)
# the global router has no Metal5 over the SRAMs, and the detailed route
# then stopped on congested guides (DRT-0352, run main11, after 485
# diodes).
proc eco_antennas {route_args} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_antennas -ratio_margin 30
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route {*}$route_args
}

source [file join [file dirname [info script]] useful_skew.tcl]

# Flops fed straight from an SRAM output (flow/capture_flops.tcl). Their
# place is the floorplan's (within reach of the SRAM pin), so the round
# does not size them: in run main22 the round's legalization moved 4
# resized capture flops up to 62.7 um from their pin.
source [file join [file dirname [info script]] capture_flops.tcl]
proc eco_capture_flops {} {
  return [lmap pair [capture_flop_pins] { [lindex $pair 1] getInst }]
}

# Cell places and masters before a round's edits, by instance name
proc eco_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  return $places
}

# The start of a round: the extraction read for each corner of the
# session, the worst slacks printed, the cells' places taken and the global
# route opened for incremental changes. Returns the places.
proc eco_start {spef} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  report_worst_slack -min
  report_worst_slack -max
  set places [eco_places]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  return $places
}

# Legalization in which only new and resized cells move
proc eco_legalize {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Signal nets of every cell that is new, moved or resized since the places
# were taken, added to the dict touched (net name to net)
proc eco_changed_nets {places touched} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  return $touched
}

# The nets of the given names that the block has, added to the dict touched
# (net name to net); returns the dict and how many were found
proc eco_named_nets {touched names} {
  set block [ord::get_db_block]
  set found 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set touched $name $net
    incr found
  }
  return [list $touched $found]
}

# The touched nets' wires destroyed and routed again, after the global
# route's incremental end
proc eco_reroute {touched route_args} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[dict size $touched]} { detailed_route {*}$route_args }
}

# Diodes and their route again while nets are over the antenna ratio and
# the count falls, three rounds at most: one round left 7 of 225 nets in
# run main22, and the route after the round above left 8 in run eft1.
# Takes the count of nets over the ratio and returns the count left.
proc eco_antenna_rounds {route_args count id label} {
  for {set round 0} {$round < 3 && $count} {incr round} {
    eco_antennas $route_args
    set previous $count
    set count [check_antennas]
    utl::info FLW $id "${label}antenna round $round: $count nets over the antenna ratio"
    if {$count >= $previous} break
  }
  return $count
}

# One round on the extracted route (SPEF, written by another session):
# hold misses get delay cells at their load pins, setup misses are sized,
# only new and resized cells move in legalization, and every net whose pins
# changed or moved is routed again, together with the nets in router
# markers. Then antenna diodes where a net is still over the ratio, and a
# route for them.
proc eco_repair {route_args hold_margin spef} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt

  # One extraction, read for each corner of the session
  set places [eco_start $spef]
  # Capture flops are held against sizing, not against delay cells at
  # their scan inputs (insert_buffer fails on a held load, RSZ-3017)
  set capture [eco_capture_flops]
  foreach inst $capture { $inst setDoNotTouch 1 }
  # Slew and capacitance first (run main12 on run main11's route: 12 slew
  # and 29 capacitance pins over, mended by resizing 8 cells).
  repair_design
  foreach inst $capture { $inst setDoNotTouch 0 }
  set inserted [hold_at_loads $hold_margin]
  foreach inst $capture { $inst setDoNotTouch 1 }
  # Setup by sizing and buffering. Weak drivers on long routed nets set the
  # worst paths of run main11, within the slew limit (a placement buf_1
  # driving 0.36 pF with 1.85 ns of slew, a register driving 0.25 pF with
  # 1.59 ns): sizing alone took them only from -1.82 to -1.28 ns. On the
  # extracted route the repair cannot buffer (RSZ-0075 on each driver it
  # tried, run main12), so in effect it still only sizes.
  repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -max_passes 200
  foreach inst $capture { $inst setDoNotTouch 0 }
  # Registers that still miss setup get a later clock within the port-skew
  # bound (flow/useful_skew.tcl), and the hold step sees the later clocks.
  # The constraints are read again first, since the register that the port
  # budgets follow may be one of them (run main22's final route: -0.86 ns
  # on the padded reference, -0.73 ns on a new one).
  if {[useful_skew 0.3 0.3 0.1]} {
    set ::clock_tree_built 1
    source $::env(LSU_SDC)
    set_propagated_clock [all_clocks]
    incr inserted [hold_at_loads $hold_margin]
  }

  eco_legalize $places
  lassign [eco_named_nets [eco_changed_nets $places {}] [eco_marker_nets $report]] touched markers
  utl::info FLW 955 "repair on the route: $inserted hold cells, [dict size $touched] nets to route again, $markers of them in router markers"
  eco_reroute $touched $route_args

  set count [check_antennas]
  utl::info FLW 950 "after the repair round: $count nets over the antenna ratio"
  eco_antenna_rounds $route_args $count 957 ""
  utl::info FLW 953 "after the repairs: [llength [eco_marker_nets $report]] signal nets in router markers, [check_antennas] nets over the antenna ratio"
}

# A last, small round on the first round's extracted route. The round
# times its new pads and delay cells without wires, and its reroutes,
# antenna diodes on clock nets among them, move clock arrivals after the
# last timing: a pad that the estimate held within its bound or above the
# hold margin can lie beyond it once routed. Here hold misses get delay
# cells at their load pins where setup allows, after pads are taken back
# where the extraction shows a port register 0.1 ns beyond its bound or a
# data input still under the hold margin (flow/useful_skew.tcl), and the
# nets that these touched are routed again, together with the nets in
# router markers (in run main29 a second round's reroute of the first
# round's marker nets left a clean routing check and LVS). No setup repair
# and no new pad.
#
# Pads are taken back before the global route is opened for incremental
# changes: a removed pad joins two routed nets, and an incremental global
# route open at that point stops on the joined net (GRT-0703, run main37).
proc eco_last_round {route_args hold_margin spef} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  report_worst_slack -min
  report_worst_slack -max
  set places [eco_places]
  set joined [useful_skew_take_back 0.3 $hold_margin]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  # The incremental route routes the nets whose pins change while it is
  # open: each joined net's pins are disconnected and connected again, so
  # that it is routed anew
  foreach name $joined {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set inserted [hold_at_loads $hold_margin]
  if {$inserted} { eco_legalize $places }

  set touched [eco_changed_nets $places [lindex [eco_named_nets {} $joined] 0]]
  lassign [eco_named_nets $touched [eco_marker_nets $report]] touched markers
  utl::info FLW 959 "last round on the route: $inserted hold cells, [dict size $touched] nets to route again, $markers of them in router markers"
  eco_reroute $touched $route_args

  eco_antenna_rounds $route_args [check_antennas] 964 "last round, "
  utl::info FLW 969 "after the last round: [llength [eco_marker_nets $report]] signal nets in router markers, [check_antennas] nets over the antenna ratio"
}
