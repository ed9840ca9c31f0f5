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

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
