# Repair after the global-route stage's last incremental route
#
# Runs of single-load rebuffer cells that the repairs of the tree and this
# stage left (flow/buffer_runs.tcl) are removed first, on this stage's own
# routes.
source [file join [file dirname [info script]] buffer_runs.tcl]
global_route -start_incremental
remove_buffer_runs
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 944 "after the last incremental route: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
# The stage's repairs are these alone: the flow's own repair in the stage is
# skipped (SKIP_INCREMENTAL_REPAIR = 1), and no final slew and capacitance
# repair follows, since each legalization after a large repair lost most of
# what it gained. Run main34's stage lost 3.2 ns at the legalization after
# the flow's setup repair and 4.1 ns at the one after the final slew and
# capacitance repair, and ended at -9.510 ns; from the same tree, run x36,
# with one setup repair here and unchanged cells held, ended at -2.630 ns
# with 5 slew and 6 capacitance violations, which the repair rounds on the
# detailed route take (flow/pre_fillcell.tcl).
#
# Setup is repaired in one round on these routes, followed by a
# legalization that holds unchanged cells and a reroute of the changed nets.
# A new cell that the legalization sends far (121.7 um in run x36, -2.051
# to -2.630 ns) stays where it lands: a second such round took the stage
# only from -2.630 to -2.613 ns (run main35) and from -3.028 to -2.993 ns
# (run main36), and is not run.
proc ::grt_setup_round {round} {
  global_route -start_incremental
  if {[catch {repair_timing -setup -verbose -max_passes $::env(PLACE_GRT_REPAIR_PASSES) -setup_margin 0 -repair_tns 100 \
        -skip_buffer_removal} message]} {
    utl::warn FLW 904 "setup repair, round $round, stopped: $message"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair_$round.rpt
  estimate_parasitics -global_routing
  utl::info FLW 905 "after setup repair round $round: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
::grt_setup_round 1

# Hold is repaired last, at the failing load pins first
# (flow/hold_loads.tcl), then by the flow's hold repair, which keeps setup
# slack.
source [file join [file dirname [info script]] hold_loads.tcl]
global_route -start_incremental
utl::info FLW 908 "hold at loads: [hold_at_loads $::env(HOLD_SLACK_MARGIN)] delay cells"
if {[catch {repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
      -max_iterations $::env(GRT_REPAIR_ITERATIONS)} message]} {
  utl::warn FLW 909 "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 910 "after the hold repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
