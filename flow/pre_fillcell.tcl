# Repairs on the detailed route, ahead of the fill: a round and a last,
# small one
#
# The rounds run on the detailed route loaded afresh in this step, each
# with the parasitics of an extraction in a session of its own
# (flow/eco_extract.tcl). Run inside the route step, each detailed route
# of the round restarted from the router's first pass over the whole block
# (12,492 violations after it in run main22's round, about 17 minutes);
# on a route loaded afresh the router starts from the nets that the round
# touched (2,618 violations in run eft1, none after thirteen passes).

# Parasitics of a saved database (in RESULTS_DIR), from a session of its own
proc eco_extract {odb spef log} {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  file delete -force $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(ROUTE_THREADS) \
    [file join $::env(LSU_FLOW_DIR) eco_extract.tcl] >& $::env(LOG_DIR)/$log
  if {![file exists $spef]} { utl::error FLW 963 "no parasitics from the extraction session ($spef)" }
}
set ::env(LSU_FLOW_DIR) [file dirname [file normalize [info script]]]
eco_extract 5_2_route.odb $::env(RESULTS_DIR)/5_2_route.spef 5_3_eco_extract.log

# The project's constraints, as the tree stage reads them
set ::clock_tree_built 1
source $::env(LSU_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set_thread_count $::env(ROUTE_THREADS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

source [file join [file dirname [info script]] hold_loads.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
# Hold margin 0.04 ns: with 0.02 one scan link missed by 0.0003 ns at
# sign-off's fast corner (run main22).
eco_repair $route_args 0.04 $::env(RESULTS_DIR)/5_2_route.spef

# The last round, on the first round's route extracted again: hold, pads
# taken back and the nets in router markers routed again (flow/eco_route.tcl,
# eco_last_round). The first round's antenna diodes reroute whole nets,
# clock nets among them: in run main25 a diode took one tree net across the
# SRAM rows from 0.344 to 0.414 pF, the data way 1 capture flops below it
# arrived later, and sign-off read -0.106 ns of hold at the fast corner on
# the scan links into them, which the round had not seen. A second full
# round here (setup, pads and hold) took run main35's sign-off from -1.714
# to -1.910 ns of setup, +0.0002 to +0.040 ns of hold, 84 to 78 routing
# markers and 1 to 0 antenna nets (runs main35b and main35), and is not run.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco1.odb
eco_extract 5_3_eco1.odb $::env(RESULTS_DIR)/5_3_eco1.spef 5_3_eco_extract1.log
eco_last_round $route_args 0.04 $::env(RESULTS_DIR)/5_3_eco1.spef
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
global_connect
