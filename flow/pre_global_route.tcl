source [file join [file dirname [info script]] antenna_diodes.tcl]

# The flow's incremental routes after repair take no arguments and stop on
# overflow. While the channels overflow, every global route of this stage
# allows congestion, so that the stage ends and its overflow is reported.
rename ::global_route ::global_route_strict
proc ::global_route {args} {
  ::global_route_strict -allow_congestion {*}$args
}
