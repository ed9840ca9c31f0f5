source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] sram_branch.tcl]
source [file join [file dirname [info script]] restitch.tcl]

# The tree's non-default rules come off. The global router otherwise drops
# them one net at a time in the crowded channels and repeats its whole
# congestion loop after each (run q6).
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr relaxed
}
utl::info FLW 976 "non-default rule taken off $relaxed clock nets"

# Port delays follow the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
source $::env(LSU_SDC)
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] hold_loads.tcl]
hold_at_loads $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -repair_tns $::env(CTS_REPAIR_TNS_PERCENT)
detailed_placement
check_placement -verbose
global_connect
