# Repair after the global-route stage's last incremental route
#
# The stage routes again only the nets that its timing repair and power
# recovery changed, and that incremental route may overflow where the
# repair put cells (the tag channel in run main20). A net that it then
# sends round the overflow is not repaired again: in run main20
# place20822's net reached the east band from the tag channel round the
# die's north edge, 1.01 pF on a sg13g2_buf_2, and set the worst setup path
# of the route (-5.91 ns on the global route, -3.17 ns signed off as run
# main20d). The nets over the slew and capacitance limits on the final
# global route are therefore buffered and sized on its parasitics, with the
# flow's margins, and routed again.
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
# In run rd27 this repair stopped on a net whose route reached one of its
# two pins (RSZ-0074), which ended the stage. A stop is logged and the stage
# goes on with the cells changed so far.
if {[catch {repair_design_helper} message]} {
  utl::warn FLW 903 "final slew and capacitance repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 945 "after the final repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Setup repair once more on these routes. The stage's own setup repair is
# followed by legalization, rerouting and the removal above, and nothing
# repaired setup after them: run main33 read -4.736 ns at the end of that
# repair and -8.066 ns here. The changes are small, so the legalization
# after it moves few cells.
global_route -start_incremental
if {[catch {repair_timing -setup -verbose -max_passes $::env(PLACE_GRT_REPAIR_PASSES) -setup_margin 0 -repair_tns 100 \
      -skip_buffer_removal} message]} {
  utl::warn FLW 904 "setup repair after the final repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 905 "after the last setup repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
