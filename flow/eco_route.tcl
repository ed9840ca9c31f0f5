# Antenna diodes and reroutes on a routed design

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

proc eco_route_repair {route_args {antenna_rounds 1} {reroute_rounds 1}} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt

  # antenna diodes until no net is over the ratio
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set count [check_antennas]
    utl::info FLW 950 "antenna round $round: $count nets over the ratio"
    if {!$count} break
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
  }
  set count [check_antennas]
  utl::info FLW 951 "after the antenna rounds: $count nets over the ratio"

  # nets in router markers, ripped up and routed again
  for {set round 1} {$round <= $reroute_rounds} {incr round} {
    set names [eco_marker_nets $report]
    utl::info FLW 952 "reroute round $round: [llength $names] signal nets in router markers"
    if {![llength $names]} break
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
  }
  utl::info FLW 953 "after the reroutes: [llength [eco_marker_nets $report]] signal nets in router markers, [check_antennas] nets over the antenna ratio"
}
