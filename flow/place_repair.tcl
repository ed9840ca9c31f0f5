# Setup repair on the legal placement, with placement parasitics, so that the
# placed database is the repaired one
estimate_parasitics -placement
repair_design_helper
set repair_args {}
append_env_var repair_args SETUP_SLACK_MARGIN -setup_margin 1
append_env_var repair_args TNS_END_PERCENT -repair_tns 1
append_env_var repair_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
repair_timing -setup -verbose -max_passes $::env(PLACE_REPAIR_PASSES) {*}$repair_args

# repair_timing can string rebuffer cells along a side path and then fail on
# it. Chains of four or more are taken out again.
proc rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} { return [$other getInst] }
    }
  }
  return NULL
}
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set chain [list $inst]
  for {set driver [rebuffer_driver $inst]} {$driver ne "NULL"} {set driver [rebuffer_driver $driver]} {
    lappend chain $driver
  }
  if {[llength $chain] >= 4} { foreach member $chain { dict set chained [$member getName] 1 } }
}
utl::info FLW 961 "[dict size $chained] rebuffer cells in chains of four or more"
if {[dict size $chained]} {
  remove_buffers {*}[dict keys $chained]
  estimate_parasitics -placement
  repair_design_helper
}

# Repair once more on the legal placement, where legalization has moved
# the new buffers, and legalize what that adds
detailed_placement
estimate_parasitics -placement
repair_design_helper
repair_timing -setup -verbose -max_passes 1000 {*}$repair_args

# Repair once more on a global route, with the route's wire values
# (flow/layer_rc.tcl). No layer runs north to south over an SRAM row, so a
# net between two channels is routed round a row, and the placement
# estimate, which takes the straight distance, misses it. On run main32's
# placement the estimate read +0.02 ns and a global route -6.77 ns with
# ideal clocks; on that route repair_design found 358 slew and 349
# capacitance misses and took it to -2.94 ns, and setup repair to -1.43 ns
# (run f1). The routes are only an estimate here: the placement that
# follows legalizes the new cells, and the global-route stage routes again.
source [file join [file dirname [info script]] layer_rc.tcl]
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
utl::info FLW 965 [format "placement on a global route: setup %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
# The incremental route keeps -allow_congestion: without it, run rd28
# stopped inside repair_design with GRT-0232 on revision B's channels.
global_route -start_incremental -allow_congestion
if {[catch {repair_design_helper} message]} {
  utl::warn FLW 906 "slew and capacitance repair on the global route stopped: $message"
}
# The repair removes no buffers: with buffer removal the incremental route
# stopped with a usage of 65535 on one edge, inside the repair or at the
# route's end (GRT-0228 and GRT-0229, runs f1 and main33). Should it stop
# all the same, the cells that the repair changed so far stay, the stop is
# logged, and the stage goes on; the routes are not needed after the
# repair, so the incremental route is not ended.
if {[catch {repair_timing -setup -verbose -max_passes $::env(PLACE_GRT_REPAIR_PASSES) -setup_margin 0 -repair_tns 100 \
      -skip_buffer_removal} message]} {
  utl::warn FLW 967 "setup repair on the global route stopped: $message"
}
utl::info FLW 968 [format "placement on a global route, repaired: setup %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
source $::env(PLATFORM_DIR)/setRC.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
