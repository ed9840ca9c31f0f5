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

# One round on the extracted route: hold misses get delay cells at their
# load pins, setup misses are sized, only new and resized cells move in
# legalization, and every net whose pins changed or moved is routed again,
# together with the nets in router markers. Then antenna diodes where a net
# is still over the ratio, and a second route for them.
proc eco_repair {route_args hold_margin} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  write_spef $spef
  read_spef $spef
  report_worst_slack -min
  report_worst_slack -max

  set places {}
  foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  # Slew and capacitance first (run main12 on run main11's route: 12 slew
  # and 29 capacitance pins over, mended by resizing 8 cells).
  repair_design
  set inserted [hold_at_loads $hold_margin]
  # Setup by sizing and buffering. Weak drivers on long routed nets set the
  # worst paths of run main11, within the slew limit (a placement buf_1
  # driving 0.36 pF with 1.85 ns of slew, a register driving 0.25 pF with
  # 1.59 ns): sizing alone took them only from -1.82 to -1.28 ns. On the
  # extracted route the repair cannot buffer (RSZ-0075 on each driver it
  # tried, run main12), so in effect it still only sizes.
  repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -max_passes 200

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  set markers 0
  foreach name [eco_marker_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set touched $name $net
    incr markers
  }
  utl::info FLW 955 "repair on the route: $inserted hold cells, [dict size $touched] nets to route again, $markers of them in router markers"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[dict size $touched]} { detailed_route {*}$route_args }

  set count [check_antennas]
  utl::info FLW 950 "after the repair round: $count nets over the antenna ratio"
  if {$count} { eco_antennas $route_args }
  utl::info FLW 953 "after the repairs: [llength [eco_marker_nets $report]] signal nets in router markers, [check_antennas] nets over the antenna ratio"
}
