# Repairs on the routed design
#
# The route is saved first, so that this stage can be rerun alone from it
# (make flow-eco). Each round restarts the router from its first pass
# (8,636 violations after it on run main8's route, run e8), so timing, the
# router's markers and the antenna diodes take two rounds between them.
# Antenna repair on the global route, ahead of the detailed route, doubled
# the router's violations (runs main10 and dxa).

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source [file join [file dirname [info script]] hold_loads.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
# Hold margin 0.04 ns: with 0.02 one scan link missed by 0.0003 ns at
# sign-off's fast corner (run main22).
eco_repair $::all_args 0.04
