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
# The repair can string single-load rebuffer cells end to end: in run rd24
# it left 38 sg13g2_buf_1 in a row, within 40 um, on the path from
# u_tcm.g_capture[0].word_q[24] into u_pipe.rsp_check[1] (4.4 ns of its
# -2.05 ns on the placement estimate), and the global-route stage's repair
# then stopped at -4.44 ns on it. Such runs (flow/buffer_runs.tcl) are
# taken out after each repair and the repair runs again, at most three times.
source [file join [file dirname [info script]] buffer_runs.tcl]
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing_helper -repair_tns $::env(CTS_REPAIR_TNS_PERCENT)
  if {[remove_buffer_runs] == 0} break
  estimate_parasitics -placement
  repair_design_helper
}
detailed_placement
check_placement -verbose
global_connect
